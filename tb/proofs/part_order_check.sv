// ============================================================================
// part_order_check.sv
// First accumulator part after a reset is a start
// ============================================================================

// The combiner and the near-depth test are wired as in the pipe. Their reads
// come from registers on clk and keep the order that read_order_check.sv
// proves of the sequencer, and the macros' read data is free. scan_en is
// held low, as in functional operation.
module part_order_check import dof_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n_d,
  input  logic                    read_go_d,
  input  logic [1:0]              read_kind_d,
  input  logic                    read_pixel_last_d,
  input  logic                    read_first_in_row_d,
  input  logic                    read_stripe_last_d,
  input  logic                    read_negate_d,
  input  logic [8:0]              read_limit_d,
  input  logic [4:0]              read_width_d,
  input  logic [4:0]              read_height_d,
  input  logic [4*ENTRY_BITS-1:0] corner_d
);

  localparam logic [1:0] KIND_BOX = 2'd1;

  logic                    rst_n;
  logic                    read_go;
  logic [1:0]              read_kind;
  logic                    read_pixel_last;
  logic                    read_first_in_row;
  logic                    read_stripe_last;
  logic                    read_negate;
  logic [8:0]              read_limit;
  logic [4:0]              read_width;
  logic [4:0]              read_height;
  logic [4*ENTRY_BITS-1:0] corner;

  always @(posedge clk) begin
    rst_n             <= rst_n_d;
    read_go           <= read_go_d;
    read_kind         <= read_kind_d;
    read_pixel_last   <= read_pixel_last_d;
    read_first_in_row <= read_first_in_row_d;
    read_stripe_last  <= read_stripe_last_d;
    read_negate       <= read_negate_d;
    read_limit        <= read_limit_d;
    read_width        <= read_width_d;
    read_height       <= read_height_d;
    corner            <= corner_d;
  end

  // ==========================================================================
  // Read order
  // ==========================================================================

  logic read_started = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      read_started <= 1'b0;
    else if (read_go && read_kind == KIND_BOX)
      read_started <= 1'b1;
  end

  always @* begin
    if (read_go && read_kind[1]) assume (read_started);
  end

  // ==========================================================================
  // Combiner and near-depth test
  // ==========================================================================

  logic                        box_valid;
  logic [1:0]                  box_kind;
  logic                        box_pixel_last;
  logic                        box_first_in_row;
  logic                        box_stripe_last;
  logic [9:0]                  box_area;
  logic signed [19:0]          box_product;
  logic [ENTRY_BITS-1:0]       box_sum;
  logic                        part_valid;
  logic                        part_start;
  logic                        part_drop;
  logic                        part_pixel_last;
  logic                        part_first_in_row;
  logic                        part_stripe_last;
  logic [3*COLOR_SUM_BITS-1:0] part_color;
  logic [9:0]                  part_area;

  dof_combiner u_combiner (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .read_go           (read_go),
    .read_kind         (read_kind),
    .read_pixel_last   (read_pixel_last),
    .read_first_in_row (read_first_in_row),
    .read_stripe_last  (read_stripe_last),
    .read_negate       (read_negate),
    .read_limit        (read_limit),
    .read_width        (read_width),
    .read_height       (read_height),
    .corner            (corner),
    .box_valid         (box_valid),
    .box_kind          (box_kind),
    .box_pixel_last    (box_pixel_last),
    .box_first_in_row  (box_first_in_row),
    .box_stripe_last   (box_stripe_last),
    .box_area          (box_area),
    .box_product       (box_product),
    .box_sum           (box_sum)
  );

  dof_near_test u_near_test (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .box_valid         (box_valid),
    .box_kind          (box_kind),
    .box_pixel_last    (box_pixel_last),
    .box_first_in_row  (box_first_in_row),
    .box_stripe_last   (box_stripe_last),
    .box_area          (box_area),
    .box_product       (box_product),
    .box_sum           (box_sum),
    .part_valid        (part_valid),
    .part_start        (part_start),
    .part_drop         (part_drop),
    .part_pixel_last   (part_pixel_last),
    .part_first_in_row (part_first_in_row),
    .part_stripe_last  (part_stripe_last),
    .part_color        (part_color),
    .part_area         (part_area)
  );

  // ==========================================================================
  // Property
  // ==========================================================================

  // started: a start part has reached the accumulator since the last reset
  logic started = 1'b0;
  logic banded  = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      started <= 1'b0;
    else if (part_valid && part_start)
      started <= 1'b1;
    if (rst_n && part_valid && !part_start) banded <= 1'b1;
  end

  always @* begin
    if (part_valid && !part_start) assert (started);
  end

  // A band part is reachable, so the property is not empty.
  always @* begin
    cover (banded && rst_n && part_valid && part_start);
  end

endmodule
