// ============================================================================
// dof_accumulator.sv
// Colour and area sums of one pixel
// ============================================================================

module dof_accumulator import dof_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        part_valid,
  input  logic                        part_start,
  input  logic                        part_drop,
  input  logic                        part_pixel_last,
  input  logic                        part_first_in_row,
  input  logic                        part_stripe_last,
  input  logic [3*COLOR_SUM_BITS-1:0] part_color,
  input  logic [9:0]                  part_area,
  output logic                        pixel_valid,
  output logic                        pixel_first_in_row,
  output logic                        pixel_stripe_last,
  output logic [3*COLOR_SUM_BITS-1:0] pixel_color,
  output logic [9:0]                  pixel_area
);

  localparam int C = COLOR_SUM_BITS;

  logic sum_clk;
  logic flag_clk;

  // --------------------------------------------------------------------------
  // Accumulate loop
  // --------------------------------------------------------------------------

  // The drop select sits in the gate enable, so the loop holds one adder
  // and the start select.
  dof_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      ((part_valid && (part_start || !part_drop)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      pixel_color <= '0;
      pixel_area  <= '0;
    end else if (part_start) begin
      pixel_color <= part_color;
      pixel_area  <= part_area;
    end else begin
      pixel_color[C-1:0]     <= pixel_color[C-1:0] + part_color[C-1:0];
      pixel_color[2*C-1:C]   <= pixel_color[2*C-1:C] + part_color[2*C-1:C];
      pixel_color[3*C-1:2*C] <= pixel_color[3*C-1:2*C] + part_color[3*C-1:2*C];
      pixel_area             <= pixel_area + part_area;
    end
  end

  // --------------------------------------------------------------------------
  // Pixel complete
  // --------------------------------------------------------------------------

  dof_clock_gate u_gate_flag (
    .clk         (clk),
    .enable      ((part_valid && part_pixel_last) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      pixel_first_in_row <= 1'b0;
      pixel_stripe_last  <= 1'b0;
    end else begin
      pixel_first_in_row <= part_first_in_row;
      pixel_stripe_last  <= part_stripe_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pixel_valid <= 1'b0;
    else
      pixel_valid <= part_valid && part_pixel_last;
  end

endmodule
