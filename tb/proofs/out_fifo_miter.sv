// ============================================================================
// out_fifo_miter.sv
// Original and mutated output FIFO on the same inputs
// ============================================================================

module out_fifo_miter import dof_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      pixel_valid,
  input  logic                      pixel_first_in_row,
  input  logic                      pixel_stripe_last,
  input  logic [OUT_PIXEL_BITS-1:0] pixel,
  input  logic                      out_ready
);

  // The pipe's output reset lasts at least 13 cycles; later resets are free.
  localparam int RESET_CYCLES = 13;

  logic                     gold_valid;
  logic [OUT_DATA_BITS-1:0] gold_data;
  logic                     gold_line;
  logic                     gold_last;
  logic                     gold_pop;
  logic                     gate_valid;
  logic [OUT_DATA_BITS-1:0] gate_data;
  logic                     gate_line;
  logic                     gate_last;
  logic                     gate_pop;
  logic [4:0]               cycles = '0;

  dof_out_fifo u_gold (
    .clk, .rst_n, .scan_en, .pixel_valid, .pixel_first_in_row, .pixel_stripe_last, .pixel,
    .out_ready,
    .out_valid (gold_valid),
    .out_data  (gold_data),
    .out_line  (gold_line),
    .out_last  (gold_last),
    .beat_pop  (gold_pop)
  );

  dof_out_fifo_mutant u_gate (
    .clk, .rst_n, .scan_en, .pixel_valid, .pixel_first_in_row, .pixel_stripe_last, .pixel,
    .out_ready,
    .out_valid (gate_valid),
    .out_data  (gate_data),
    .out_line  (gate_line),
    .out_last  (gate_last),
    .beat_pop  (gate_pop)
  );

  always @(posedge clk) begin
    if (cycles != 5'(RESET_CYCLES)) cycles <= cycles + 1'b1;
  end

  // first reset, from any state of either copy
  always @* begin
    if (cycles != 5'(RESET_CYCLES)) assume (!rst_n);
  end

  // The beat is compared only while it is valid: the slice arbiter reads no
  // other beat (arbiter_data_miter.sv), and the pipe restarts on out_last
  // only with a transfer.
  always @* begin
    if (cycles == 5'(RESET_CYCLES)) begin
      assert (gold_valid == gate_valid);
      assert (gold_pop == gate_pop);
      if (gold_valid) assert ({gold_data, gold_line, gold_last} == {gate_data, gate_line, gate_last});
    end
  end

endmodule
