// ============================================================================
// dof_out_fifo.sv
// Output pixel pairing and beat FIFO
// ============================================================================

module dof_out_fifo import dof_pkg::*; #(
  parameter int DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      pixel_valid,
  input  logic                      pixel_first_in_row,
  input  logic                      pixel_stripe_last,
  input  logic [OUT_PIXEL_BITS-1:0] pixel,
  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [OUT_DATA_BITS-1:0]  out_data,
  output logic                      out_line,
  output logic                      out_last,
  output logic                      beat_pop
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int BEAT_BITS = OUT_DATA_BITS + 2;

  // --------------------------------------------------------------------------
  // Even pixel hold
  // --------------------------------------------------------------------------

  logic                      hold_valid;
  logic                      hold_line;
  logic [OUT_PIXEL_BITS-1:0] hold_pixel;
  logic                      hold_clk;
  logic                      push;
  logic [BEAT_BITS-1:0]      push_beat;

  assign push      = pixel_valid && hold_valid;
  assign push_beat = {pixel_stripe_last, hold_line, pixel, hold_pixel};

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (pixel_valid)
      hold_valid <= !hold_valid;
  end

  dof_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      ((pixel_valid && !hold_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold_line  <= 1'b0;
      hold_pixel <= '0;
    end else begin
      hold_line  <= pixel_first_in_row;
      hold_pixel <= pixel;
    end
  end

  // --------------------------------------------------------------------------
  // Beat storage
  // --------------------------------------------------------------------------

  // The head stays in entry 0, so the output beat comes straight from a
  // register. Beats leave rarely, so the shift costs little.
  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic [PTR_BITS:0]    count;
  logic [PTR_BITS:0]    push_slot;
  logic                 entry_clk;

  assign beat_pop  = out_valid && out_ready;
  assign push_slot = count - (PTR_BITS+1)'(beat_pop);

  dof_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (push || beat_pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++)
        entry[i] <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && push_slot == (PTR_BITS+1)'(i))
          entry[i] <= push_beat;
        else if (beat_pop && i < DEPTH - 1)
          entry[i] <= entry[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      out_valid <= 1'b0;
    end else begin
      count     <= push_slot + (PTR_BITS+1)'(push);
      out_valid <= push_slot + (PTR_BITS+1)'(push) != '0;
    end
  end

  assign out_data = entry[0][OUT_DATA_BITS-1:0];
  assign out_line = entry[0][OUT_DATA_BITS];
  assign out_last = entry[0][OUT_DATA_BITS+1];

endmodule
