// ============================================================================
// dof_near_test.sv
// Band difference and near-depth drop test
// ============================================================================

module dof_near_test import dof_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        box_valid,
  input  logic [1:0]                  box_kind,
  input  logic                        box_pixel_last,
  input  logic                        box_first_in_row,
  input  logic                        box_stripe_last,
  input  logic [9:0]                  box_area,
  input  logic signed [19:0]          box_product,
  input  logic [ENTRY_BITS-1:0]       box_sum,
  output logic                        part_valid,
  output logic                        part_start,
  output logic                        part_drop,
  output logic                        part_pixel_last,
  output logic                        part_first_in_row,
  output logic                        part_stripe_last,
  output logic [3*COLOR_SUM_BITS-1:0] part_color,
  output logic [9:0]                  part_area
);

  localparam int C = COLOR_SUM_BITS;
  localparam int D = DEPTH_SUM_BITS;

  localparam logic [1:0] KIND_BOX   = 2'd1;
  localparam logic [1:0] KIND_OUTER = 2'd2;
  localparam logic [1:0] KIND_INNER = 2'd3;

  // --------------------------------------------------------------------------
  // Outer box hold
  // --------------------------------------------------------------------------

  logic                  outer_clk;
  logic [ENTRY_BITS-1:0] outer_sum;
  logic [9:0]            outer_area;
  logic signed [19:0]    outer_product;

  dof_clock_gate u_gate_outer (
    .clk         (clk),
    .enable      ((box_valid && box_kind == KIND_OUTER) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (outer_clk)
  );

  always_ff @(posedge outer_clk) begin
    if (!rst_n) begin
      outer_sum     <= '0;
      outer_area    <= '0;
      outer_product <= '0;
    end else begin
      outer_sum     <= box_sum;
      outer_area    <= box_area;
      outer_product <= box_product;
    end
  end

  // --------------------------------------------------------------------------
  // Band difference
  // --------------------------------------------------------------------------

  logic                  band_load;
  logic                  band_valid;
  logic                  band_clk;
  logic                  band_inner;
  logic                  band_start;
  logic                  band_pixel_last;
  logic                  band_first_in_row;
  logic                  band_stripe_last;
  logic [ENTRY_BITS-1:0] band_sum;
  logic [9:0]            band_area;
  logic signed [19:0]    band_product;

  assign band_load  = box_valid && (box_kind == KIND_BOX || box_kind == KIND_INNER);
  assign band_inner = box_kind == KIND_INNER;

  dof_clock_gate u_gate_band (
    .clk         (clk),
    .enable      (band_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    if (!rst_n) begin
      band_start        <= 1'b0;
      band_pixel_last   <= 1'b0;
      band_first_in_row <= 1'b0;
      band_stripe_last  <= 1'b0;
      band_sum          <= '0;
      band_area         <= '0;
      band_product      <= '0;
    end else begin
      band_start            <= !band_inner;
      band_pixel_last       <= box_pixel_last;
      band_first_in_row     <= box_first_in_row;
      band_stripe_last      <= box_stripe_last;
      band_area             <= band_inner ? outer_area - box_area : box_area;
      band_product          <= band_inner ? outer_product - box_product : box_product;
      band_sum[C-1:0]       <= band_inner ? outer_sum[C-1:0] - box_sum[C-1:0] : box_sum[C-1:0];
      band_sum[2*C-1:C]     <= band_inner ? outer_sum[2*C-1:C] - box_sum[2*C-1:C] : box_sum[2*C-1:C];
      band_sum[3*C-1:2*C]   <= band_inner ? outer_sum[3*C-1:2*C] - box_sum[3*C-1:2*C]
                                          : box_sum[3*C-1:2*C];
      band_sum[3*C+D-1:3*C] <= band_inner ? outer_sum[3*C+D-1:3*C] - box_sum[3*C+D-1:3*C]
                                          : box_sum[3*C+D-1:3*C];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      band_valid <= 1'b0;
    else
      band_valid <= band_load;
  end

  // --------------------------------------------------------------------------
  // Drop compare
  // --------------------------------------------------------------------------

  logic part_clk;
  logic near;

  // Band depth sums are never negative in a legal table
  assign near = $signed({2'b00, band_sum[3*C+D-1:3*C]}) < band_product;

  dof_clock_gate u_gate_part (
    .clk         (clk),
    .enable      (band_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    if (!rst_n) begin
      part_start        <= 1'b0;
      part_drop         <= 1'b0;
      part_pixel_last   <= 1'b0;
      part_first_in_row <= 1'b0;
      part_stripe_last  <= 1'b0;
      part_color        <= '0;
      part_area         <= '0;
    end else begin
      part_start        <= band_start;
      part_drop         <= !band_start && near;
      part_pixel_last   <= band_pixel_last;
      part_first_in_row <= band_first_in_row;
      part_stripe_last  <= band_stripe_last;
      part_color        <= band_sum[3*C-1:0];
      part_area         <= band_area;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else
      part_valid <= band_valid;
  end

endmodule
