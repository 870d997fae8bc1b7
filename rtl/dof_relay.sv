// ============================================================================
// dof_relay.sv
// Register stage for a long top-level wire
// ============================================================================

// A relay carries no reset. Every source behind one is held in reset for
// many cycles, which flushes the relay, and a reset net of its own would be
// one more long wire.
module dof_relay #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
