// ============================================================================
// proof_clock.v
// Miter with a clock that toggles every step
// ============================================================================

// The miter's other inputs are left open and become free inputs. A clock
// that toggles every step keeps each flop's sampled clock in step with the
// others, which induction needs.
module proof_clock;

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  `MITER u_miter (.clk (clk));

endmodule
