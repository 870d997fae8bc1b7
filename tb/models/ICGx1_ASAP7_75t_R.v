// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Simulation model of the latch-based clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // Written as always_latch with a blocking assignment, which Verilator
  // evaluates as plain logic: the event-list form ran four times slower.
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
