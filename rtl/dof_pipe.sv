// ============================================================================
// dof_pipe.sv
// One depth-of-field pipeline
// ============================================================================

module dof_pipe import dof_pkg::*; (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [TID_BITS-1:0]      in_tid,
  input  logic                     in_set,
  input  logic [IN_DATA_BITS-1:0]  in_data,
  output logic                     in_credit,
  output logic                     table_set,
  output logic [7:0]               table_depth,
  input  logic [3:0]               table_radius,
  output logic [3:0]               table_kernel_radius,
  output logic [3:0]               table_kernel_index,
  input  logic [15:0]              table_kernel_entry,
  input  logic [7:0]               table_threshold,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [OUT_DATA_BITS-1:0] out_data,
  output logic [TID_BITS-1:0]      out_tid,
  output logic                     out_line,
  output logic                     out_last
);

  localparam int OUT_DEPTH = 4;

  localparam logic [1:0] KIND_CENTRE = 2'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Each unit takes rst_n through a register of its own, to keep the reset
  // fan-out short at the B0 period. Every unit leaves reset one cycle after
  // rst_n rises, the credits included.
  logic       pipe_rst_n;
  logic       fifo_rst_n;
  logic       builder_rst_n;
  logic       sequencer_rst_n;
  logic [3:0] bank_rst_n;
  logic       combiner_rst_n;
  logic       near_rst_n;
  logic       accumulator_rst_n;
  logic       normalizer_rst_n;
  logic       output_rst_n;

  always_ff @(posedge clk) begin
    pipe_rst_n        <= rst_n;
    fifo_rst_n        <= rst_n;
    builder_rst_n     <= rst_n;
    sequencer_rst_n   <= rst_n;
    bank_rst_n        <= {4{rst_n}};
    combiner_rst_n    <= rst_n;
    near_rst_n        <= rst_n;
    accumulator_rst_n <= rst_n;
    normalizer_rst_n  <= rst_n;
    output_rst_n      <= rst_n;
  end

  // ==========================================================================
  // Stripe identity
  // ==========================================================================

  logic                stripe_clk;
  logic [TID_BITS-1:0] stripe_tid;
  logic                stripe_set;
  logic                restart;

  dof_clock_gate u_gate_stripe (
    .clk         (clk),
    .enable      ((in_valid && in_first) || !pipe_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stripe_clk)
  );

  always_ff @(posedge stripe_clk) begin
    if (!pipe_rst_n) begin
      stripe_tid <= '0;
      stripe_set <= 1'b0;
    end else begin
      stripe_tid <= in_tid;
      stripe_set <= in_set;
    end
  end

  // The stripe's state is cleared in the cycle after its last beat leaves,
  // the earliest cycle in which the next stripe's first beat can arrive.
  always_ff @(posedge clk) begin
    if (!pipe_rst_n)
      restart <= 1'b0;
    else
      restart <= out_valid && out_ready && out_last;
  end

  assign table_set = stripe_set;
  assign out_tid   = stripe_tid;

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  logic                    head_valid;
  logic [IN_DATA_BITS-1:0] head_data;
  logic                    head_last;
  logic                    head_pop;

  dof_in_fifo u_in_fifo (
    .clk        (clk),
    .rst_n      (fifo_rst_n),
    .scan_en    (scan_en),
    .push       (in_valid),
    .push_data  (in_data),
    .push_last  (in_last),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .credit     (in_credit)
  );

  // ==========================================================================
  // SAT builder
  // ==========================================================================

  logic [6:0]              done_x;
  logic [4:0]              done_lead;
  logic                    write_go;
  logic [1:0]              write_bank;
  logic [1:0]              write_macro;
  logic [7:0]              write_address;
  logic [ENTRY_BITS-1:0]   write_data;
  logic                    above_read;
  logic [1:0]              above_bank;
  logic [1:0]              above_macro;
  logic [7:0]              above_address;
  logic [4*ENTRY_BITS-1:0] bank_data;
  logic                    row_done;
  logic [6:0]              builder_column;
  logic                    zero_row;
  logic                    finished;

  dof_builder u_builder (
    .clk           (clk),
    .rst_n         (builder_rst_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .head_pop      (head_pop),
    .done_x        (done_x),
    .done_lead     (done_lead),
    .write_go      (write_go),
    .write_bank    (write_bank),
    .write_macro   (write_macro),
    .write_address (write_address),
    .write_data    (write_data),
    .above_read    (above_read),
    .above_bank    (above_bank),
    .above_macro   (above_macro),
    .above_address (above_address),
    .bank_data     (bank_data),
    .row_done      (row_done),
    .column        (builder_column),
    .zero_row      (zero_row),
    .finished      (finished)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        centre_valid;
  logic        beat_pop;
  logic        read_go;
  logic [3:0]  read_enable;
  logic [3:0]  read_zero;
  logic [7:0]  read_macro;
  logic [31:0] read_address;
  logic [1:0]  read_kind;
  logic        read_pixel_last;
  logic        read_first_in_row;
  logic        read_stripe_last;
  logic        read_negate;
  logic [8:0]  read_limit;
  logic [4:0]  read_width;
  logic [4:0]  read_height;

  logic                  box_valid;
  logic [1:0]            box_kind;
  logic                  box_pixel_last;
  logic                  box_first_in_row;
  logic                  box_stripe_last;
  logic signed [19:0]    box_product;
  logic [9:0]            box_area;
  logic [ENTRY_BITS-1:0] box_sum;

  // A centre box is 1 x 1, so its depth sum is the centre depth code
  assign centre_valid = box_valid && box_kind == KIND_CENTRE;
  assign table_depth  = box_sum[3*COLOR_SUM_BITS +: 8];

  dof_sequencer #(
    .RESERVE_LIMIT (2 * OUT_DEPTH)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (sequencer_rst_n),
    .scan_en             (scan_en),
    .restart             (restart),
    .row_done            (row_done),
    .builder_column      (builder_column),
    .zero_row            (zero_row),
    .finished            (finished),
    .write_go            (write_go),
    .done_x              (done_x),
    .done_lead           (done_lead),
    .centre_valid        (centre_valid),
    .centre_depth        (table_depth),
    .table_radius        (table_radius),
    .table_kernel_radius (table_kernel_radius),
    .table_kernel_index  (table_kernel_index),
    .table_kernel_entry  (table_kernel_entry),
    .table_threshold     (table_threshold),
    .beat_pop            (beat_pop),
    .read_go             (read_go),
    .read_enable         (read_enable),
    .read_zero           (read_zero),
    .read_macro          (read_macro),
    .read_address        (read_address),
    .read_kind           (read_kind),
    .read_pixel_last     (read_pixel_last),
    .read_first_in_row   (read_first_in_row),
    .read_stripe_last    (read_stripe_last),
    .read_negate         (read_negate),
    .read_limit          (read_limit),
    .read_width          (read_width),
    .read_height         (read_height)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  // A write cycle writes one bank and reads the entry above from a bank of
  // the other row parity. Any other access is a sequencer read of all four.
  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic       write_here;
    logic       above_here;
    logic       access;
    logic [1:0] macro;
    logic [7:0] address;

    assign write_here = write_go && write_bank == 2'(j);
    assign above_here = above_read && above_bank == 2'(j);
    assign access     = write_here || above_here || (read_go && read_enable[j]);
    assign macro      = !write_go ? read_macro[2*j +: 2]
                      : write_here ? write_macro : above_macro;
    assign address    = !write_go ? read_address[8*j +: 8]
                      : write_here ? write_address : above_address;

    dof_bank u_bank (
      .clk        (clk),
      .rst_n      (bank_rst_n[j]),
      .scan_en    (scan_en),
      .access     (access),
      .write      (write_here),
      .force_zero (read_go && read_zero[j]),
      .macro      (macro),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[j*ENTRY_BITS +: ENTRY_BITS])
    );
  end

  // ==========================================================================
  // Box sums
  // ==========================================================================

  dof_combiner u_combiner (
    .clk               (clk),
    .rst_n             (combiner_rst_n),
    .scan_en           (scan_en),
    .read_go           (read_go),
    .read_kind         (read_kind),
    .read_pixel_last   (read_pixel_last),
    .read_first_in_row (read_first_in_row),
    .read_stripe_last  (read_stripe_last),
    .read_negate       (read_negate),
    .read_limit        (read_limit),
    .read_width        (read_width),
    .read_height       (read_height),
    .corner            (bank_data),
    .box_valid         (box_valid),
    .box_kind          (box_kind),
    .box_pixel_last    (box_pixel_last),
    .box_first_in_row  (box_first_in_row),
    .box_stripe_last   (box_stripe_last),
    .box_area          (box_area),
    .box_product       (box_product),
    .box_sum           (box_sum)
  );

  // ==========================================================================
  // Near-depth test and accumulation
  // ==========================================================================

  logic                        part_valid;
  logic                        part_start;
  logic                        part_drop;
  logic                        part_pixel_last;
  logic                        part_first_in_row;
  logic                        part_stripe_last;
  logic [3*COLOR_SUM_BITS-1:0] part_color;
  logic [9:0]                  part_area;

  dof_near_test u_near_test (
    .clk               (clk),
    .rst_n             (near_rst_n),
    .scan_en           (scan_en),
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

  logic                        pixel_valid;
  logic                        pixel_first_in_row;
  logic                        pixel_stripe_last;
  logic [3*COLOR_SUM_BITS-1:0] pixel_color;
  logic [9:0]                  pixel_area;

  dof_accumulator u_accumulator (
    .clk                (clk),
    .rst_n              (accumulator_rst_n),
    .scan_en            (scan_en),
    .part_valid         (part_valid),
    .part_start         (part_start),
    .part_drop          (part_drop),
    .part_pixel_last    (part_pixel_last),
    .part_first_in_row  (part_first_in_row),
    .part_stripe_last   (part_stripe_last),
    .part_color         (part_color),
    .part_area          (part_area),
    .pixel_valid        (pixel_valid),
    .pixel_first_in_row (pixel_first_in_row),
    .pixel_stripe_last  (pixel_stripe_last),
    .pixel_color        (pixel_color),
    .pixel_area         (pixel_area)
  );

  // ==========================================================================
  // Normalizer and output
  // ==========================================================================

  logic                      result_valid;
  logic                      result_first_in_row;
  logic                      result_stripe_last;
  logic [OUT_PIXEL_BITS-1:0] result_pixel;

  dof_normalizer u_normalizer (
    .clk                (clk),
    .rst_n              (normalizer_rst_n),
    .scan_en            (scan_en),
    .pixel_valid        (pixel_valid),
    .pixel_first_in_row (pixel_first_in_row),
    .pixel_stripe_last  (pixel_stripe_last),
    .pixel_color        (pixel_color),
    .pixel_area         (pixel_area),
    .out_valid          (result_valid),
    .out_first_in_row   (result_first_in_row),
    .out_stripe_last    (result_stripe_last),
    .out_pixel          (result_pixel)
  );

  dof_out_fifo #(
    .DEPTH (OUT_DEPTH)
  ) u_out_fifo (
    .clk                (clk),
    .rst_n              (output_rst_n),
    .scan_en            (scan_en),
    .pixel_valid        (result_valid),
    .pixel_first_in_row (result_first_in_row),
    .pixel_stripe_last  (result_stripe_last),
    .pixel              (result_pixel),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_line           (out_line),
    .out_last           (out_last),
    .beat_pop           (beat_pop)
  );

endmodule
