// ============================================================================
// read_order_check.sv
// First band read after a reset follows a box read
// ============================================================================

// Every input of the sequencer is free and comes from a register on clk, the
// combiner's centre results and restart included. scan_en is held low, as
// in functional operation.
module read_order_check import dof_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n_d,
  input  logic                    restart_d,
  input  logic                    row_done_d,
  input  logic [6:0]              builder_column_d,
  input  logic                    zero_row_d,
  input  logic                    finished_d,
  input  logic                    write_go_d,
  input  logic [3:0]              table_radius_d,
  input  logic [15:0]             table_kernel_entry_d,
  input  logic [7:0]              table_threshold_d,
  input  logic                    beat_pop_d,
  input  logic                    centre_valid_d,
  input  logic [7:0]              centre_depth_d
);

  localparam logic [1:0] KIND_BOX = 2'd1;

  logic                    rst_n;
  logic                    restart;
  logic                    row_done;
  logic [6:0]              builder_column;
  logic                    zero_row;
  logic                    finished;
  logic                    write_go;
  logic [3:0]              table_radius;
  logic [15:0]             table_kernel_entry;
  logic [7:0]              table_threshold;
  logic                    beat_pop;
  logic                    centre_valid;
  logic [7:0]              centre_depth;

  always @(posedge clk) begin
    rst_n              <= rst_n_d;
    restart            <= restart_d;
    row_done           <= row_done_d;
    builder_column     <= builder_column_d;
    zero_row           <= zero_row_d;
    finished           <= finished_d;
    write_go           <= write_go_d;
    table_radius       <= table_radius_d;
    table_kernel_entry <= table_kernel_entry_d;
    table_threshold    <= table_threshold_d;
    beat_pop           <= beat_pop_d;
    centre_valid       <= centre_valid_d;
    centre_depth       <= centre_depth_d;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [6:0]                  done_x;
  logic [4:0]                  done_lead;
  logic [3:0]                  table_kernel_radius;
  logic [3:0]                  table_kernel_index;
  logic                        read_go;
  logic [3:0]                  read_enable;
  logic [3:0]                  read_zero;
  logic [7:0]                  read_macro;
  logic [31:0]                 read_address;
  logic [1:0]                  read_kind;
  logic                        read_pixel_last;
  logic                        read_first_in_row;
  logic                        read_stripe_last;
  logic                        read_negate;
  logic [8:0]                  read_limit;
  logic [4:0]                  read_width;
  logic [4:0]                  read_height;

  dof_sequencer #(
    .RESERVE_LIMIT (8)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .restart             (restart),
    .row_done            (row_done),
    .builder_column      (builder_column),
    .zero_row            (zero_row),
    .finished            (finished),
    .write_go            (write_go),
    .done_x              (done_x),
    .done_lead           (done_lead),
    .centre_valid        (centre_valid),
    .centre_depth        (centre_depth),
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
  // Property
  // ==========================================================================

  // read_started: a box read has left the sequencer since the last reset
  logic read_started = 1'b0;
  logic banded       = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_started <= 1'b0;
    end else if (read_go && read_kind == KIND_BOX) begin
      read_started <= 1'b1;
    end
    if (rst_n && read_go && read_kind[1]) banded <= 1'b1;
  end

  always @* begin
    if (read_go && read_kind[1]) assert (read_started);
  end

  // A band read is reachable, so the property is not empty.
  always @* begin
    cover (banded && rst_n && read_go && read_kind == KIND_BOX);
  end

endmodule
