// ============================================================================
// dof_combiner.sv
// Four corner reads to one box sum
// ============================================================================

module dof_combiner import dof_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    read_go,
  input  logic [1:0]              read_kind,
  input  logic                    read_pixel_last,
  input  logic                    read_first_in_row,
  input  logic                    read_stripe_last,
  input  logic                    read_negate,
  input  logic [8:0]              read_limit,
  input  logic [4:0]              read_width,
  input  logic [4:0]              read_height,
  input  logic [4*ENTRY_BITS-1:0] corner,
  output logic                    box_valid,
  output logic [1:0]              box_kind,
  output logic                    box_pixel_last,
  output logic                    box_first_in_row,
  output logic                    box_stripe_last,
  output logic [9:0]              box_area,
  output logic signed [19:0]      box_product,
  output logic [ENTRY_BITS-1:0]   box_sum
);

  localparam int C = COLOR_SUM_BITS;
  localparam int D = DEPTH_SUM_BITS;

  // kind, pixel_last, first_in_row, stripe_last and limit
  localparam int TAG_BITS  = 14;
  localparam int FLAG_BITS = 5;

  // Sums per channel, so no carry crosses into the next channel
  function automatic logic [ENTRY_BITS-1:0] entry_add(input logic [ENTRY_BITS-1:0] x,
                                                      input logic [ENTRY_BITS-1:0] y);
    entry_add[C-1:0]       = x[C-1:0] + y[C-1:0];
    entry_add[2*C-1:C]     = x[2*C-1:C] + y[2*C-1:C];
    entry_add[3*C-1:2*C]   = x[3*C-1:2*C] + y[3*C-1:2*C];
    entry_add[3*C+D-1:3*C] = x[3*C+D-1:3*C] + y[3*C+D-1:3*C];
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_sub(input logic [ENTRY_BITS-1:0] x,
                                                      input logic [ENTRY_BITS-1:0] y);
    entry_sub[C-1:0]       = x[C-1:0] - y[C-1:0];
    entry_sub[2*C-1:C]     = x[2*C-1:C] - y[2*C-1:C];
    entry_sub[3*C-1:2*C]   = x[3*C-1:2*C] - y[3*C-1:2*C];
    entry_sub[3*C+D-1:3*C] = x[3*C+D-1:3*C] - y[3*C+D-1:3*C];
  endfunction

  // --------------------------------------------------------------------------
  // Tag delay to the corner registers
  // --------------------------------------------------------------------------

  // Grant, macro access and corner register take three cycles
  logic [2:0]          delay_valid;
  logic [TAG_BITS-1:0] delay_tag    [3];
  logic [2:0]          delay_negate;
  logic [4:0]          delay_width  [3];
  logic [4:0]          delay_height [3];

  for (genvar i = 0; i < 3; i++) begin : g_delay
    logic                stage_clk;
    logic                load;
    logic [TAG_BITS-1:0] tag_in;
    logic                negate_in;
    logic [4:0]          width_in;
    logic [4:0]          height_in;
    logic [TAG_BITS-1:0] tag;
    logic                negate;
    logic [4:0]          width;
    logic [4:0]          height;

    if (i == 0) begin : g_first
      assign load      = read_go;
      assign tag_in    = {read_kind, read_pixel_last, read_first_in_row, read_stripe_last, read_limit};
      assign negate_in = read_negate;
      assign width_in  = read_width;
      assign height_in = read_height;
    end else begin : g_next
      assign load      = delay_valid[i-1];
      assign tag_in    = delay_tag[i-1];
      assign negate_in = delay_negate[i-1];
      assign width_in  = delay_width[i-1];
      assign height_in = delay_height[i-1];
    end

    dof_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        tag    <= '0;
        negate <= 1'b0;
        width  <= '0;
        height <= '0;
      end else begin
        tag    <= tag_in;
        negate <= negate_in;
        width  <= width_in;
        height <= height_in;
      end
    end

    assign delay_tag[i]    = tag;
    assign delay_negate[i] = negate;
    assign delay_width[i]  = width;
    assign delay_height[i] = height;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[1:0], read_go};
  end

  // --------------------------------------------------------------------------
  // Diagonal pair sums
  // --------------------------------------------------------------------------

  logic                  pair_valid;
  logic [FLAG_BITS-1:0]  pair_tag;
  logic [3:0]            pair_negate;
  logic [ENTRY_BITS-1:0] pair_plus;
  logic [ENTRY_BITS-1:0] pair_minus;
  logic [9:0]            pair_area;
  logic [4:0]            pair_height;
  logic signed [14:0]    pair_scaled;
  logic                  pair_clk;

  dof_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (delay_valid[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // Banks 00 and 11 hold the added corners unless the bottom-right corner
  // lies in bank 01 or 10, which negate records, in one copy for each
  // channel to keep its fan-out short. The near-depth product
  // (dc - T) x width x height is formed in two small steps here, ahead of
  // the band difference.
  always_ff @(posedge pair_clk) begin
    if (!rst_n) begin
      pair_tag    <= '0;
      pair_negate <= '0;
      pair_plus   <= '0;
      pair_minus  <= '0;
      pair_area   <= '0;
      pair_height <= '0;
      pair_scaled <= '0;
    end else begin
      pair_tag    <= delay_tag[2][TAG_BITS-1:TAG_BITS-FLAG_BITS];
      pair_negate <= {4{delay_negate[2]}};
      pair_plus   <= entry_add(corner[0 +: ENTRY_BITS], corner[3*ENTRY_BITS +: ENTRY_BITS]);
      pair_minus  <= entry_add(corner[ENTRY_BITS +: ENTRY_BITS], corner[2*ENTRY_BITS +: ENTRY_BITS]);
      pair_area   <= 10'(delay_width[2] * delay_height[2]);
      pair_height <= delay_height[2];
      pair_scaled <= 15'($signed(delay_tag[2][8:0]) * $signed({1'b0, delay_width[2]}));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= delay_valid[2];
  end

  // --------------------------------------------------------------------------
  // Box sum
  // --------------------------------------------------------------------------

  logic                  box_clk;
  logic [FLAG_BITS-1:0]  box_tag;
  logic [ENTRY_BITS-1:0] minuend;
  logic [ENTRY_BITS-1:0] subtrahend;

  for (genvar k = 0; k < 4; k++) begin : g_swap
    localparam int LOW   = k * C;
    localparam int WIDTH = k < 3 ? C : D;

    assign minuend[LOW +: WIDTH]    = pair_negate[k] ? pair_minus[LOW +: WIDTH] : pair_plus[LOW +: WIDTH];
    assign subtrahend[LOW +: WIDTH] = pair_negate[k] ? pair_plus[LOW +: WIDTH] : pair_minus[LOW +: WIDTH];
  end

  dof_clock_gate u_gate_box (
    .clk         (clk),
    .enable      (pair_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (box_clk)
  );

  always_ff @(posedge box_clk) begin
    if (!rst_n) begin
      box_tag     <= '0;
      box_area    <= '0;
      box_product <= '0;
      box_sum     <= '0;
    end else begin
      box_tag     <= pair_tag;
      box_area    <= pair_area;
      box_product <= 20'(pair_scaled * $signed({1'b0, pair_height}));
      box_sum     <= entry_sub(minuend, subtrahend);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      box_valid <= 1'b0;
    else
      box_valid <= pair_valid;
  end

  assign box_kind         = box_tag[4:3];
  assign box_pixel_last   = box_tag[2];
  assign box_first_in_row = box_tag[1];
  assign box_stripe_last  = box_tag[0];

endmodule
