// ============================================================================
// sequencer_miter.sv
// Original and mutated sequencer on the same inputs
// ============================================================================

// The inputs come from registers on clk, as in the pipe, so they change only
// on its rising edge, and scan_en is held low as in functional operation.
module sequencer_miter import dof_pkg::*; (
  input  logic clk,
  input  logic        rst_n_d,
  input  logic        restart_d,
  input  logic        row_done_d,
  input  logic [6:0]  builder_column_d,
  input  logic        zero_row_d,
  input  logic        finished_d,
  input  logic        write_go_d,
  input  logic        centre_valid_d,
  input  logic [7:0]  centre_depth_d,
  input  logic [3:0]  table_radius_d,
  input  logic [15:0] table_kernel_entry_d,
  input  logic [7:0]  table_threshold_d,
  input  logic        beat_pop_d
);

  // The pipe's reset lasts at least 13 cycles; later resets are free.
  localparam int RESET_CYCLES = 13;

  logic        rst_n;
  logic        restart;
  logic        row_done;
  logic [6:0]  builder_column;
  logic        zero_row;
  logic        finished;
  logic        write_go;
  logic        centre_valid;
  logic [7:0]  centre_depth;
  logic [3:0]  table_radius;
  logic [15:0] table_kernel_entry;
  logic [7:0]  table_threshold;
  logic        beat_pop;

  always @(posedge clk) begin
    rst_n              <= rst_n_d;
    restart            <= restart_d;
    row_done           <= row_done_d;
    builder_column     <= builder_column_d;
    zero_row           <= zero_row_d;
    finished           <= finished_d;
    write_go           <= write_go_d;
    centre_valid       <= centre_valid_d;
    centre_depth       <= centre_depth_d;
    table_radius       <= table_radius_d;
    table_kernel_entry <= table_kernel_entry_d;
    table_threshold    <= table_threshold_d;
    beat_pop           <= beat_pop_d;
  end

  logic [6:0]  gold_done_x;
  logic [6:0]  gate_done_x;
  logic [4:0]  gold_done_lead;
  logic [4:0]  gate_done_lead;
  logic [3:0]  gold_table_kernel_radius;
  logic [3:0]  gate_table_kernel_radius;
  logic [3:0]  gold_table_kernel_index;
  logic [3:0]  gate_table_kernel_index;
  logic        gold_read_go;
  logic        gate_read_go;
  logic [3:0]  gold_read_enable;
  logic [3:0]  gate_read_enable;
  logic [3:0]  gold_read_zero;
  logic [3:0]  gate_read_zero;
  logic [7:0]  gold_read_macro;
  logic [7:0]  gate_read_macro;
  logic [31:0] gold_read_address;
  logic [31:0] gate_read_address;
  logic [1:0]  gold_read_kind;
  logic [1:0]  gate_read_kind;
  logic        gold_read_pixel_last;
  logic        gate_read_pixel_last;
  logic        gold_read_first_in_row;
  logic        gate_read_first_in_row;
  logic        gold_read_stripe_last;
  logic        gate_read_stripe_last;
  logic        gold_read_negate;
  logic        gate_read_negate;
  logic [8:0]  gold_read_limit;
  logic [8:0]  gate_read_limit;
  logic [4:0]  gold_read_width;
  logic [4:0]  gate_read_width;
  logic [4:0]  gold_read_height;
  logic [4:0]  gate_read_height;
  logic [4:0]  cycles = '0;

  dof_sequencer u_gold (
    .clk     (clk),
    .scan_en (1'b0),
    .rst_n (rst_n),
    .restart (restart),
    .row_done (row_done),
    .builder_column (builder_column),
    .zero_row (zero_row),
    .finished (finished),
    .write_go (write_go),
    .centre_valid (centre_valid),
    .centre_depth (centre_depth),
    .table_radius (table_radius),
    .table_kernel_entry (table_kernel_entry),
    .table_threshold (table_threshold),
    .beat_pop (beat_pop),
    .done_x (gold_done_x),
    .done_lead (gold_done_lead),
    .table_kernel_radius (gold_table_kernel_radius),
    .table_kernel_index (gold_table_kernel_index),
    .read_go (gold_read_go),
    .read_enable (gold_read_enable),
    .read_zero (gold_read_zero),
    .read_macro (gold_read_macro),
    .read_address (gold_read_address),
    .read_kind (gold_read_kind),
    .read_pixel_last (gold_read_pixel_last),
    .read_first_in_row (gold_read_first_in_row),
    .read_stripe_last (gold_read_stripe_last),
    .read_negate (gold_read_negate),
    .read_limit (gold_read_limit),
    .read_width (gold_read_width),
    .read_height (gold_read_height)
  );

  dof_sequencer_mutant u_gate (
    .clk     (clk),
    .scan_en (1'b0),
    .rst_n (rst_n),
    .restart (restart),
    .row_done (row_done),
    .builder_column (builder_column),
    .zero_row (zero_row),
    .finished (finished),
    .write_go (write_go),
    .centre_valid (centre_valid),
    .centre_depth (centre_depth),
    .table_radius (table_radius),
    .table_kernel_entry (table_kernel_entry),
    .table_threshold (table_threshold),
    .beat_pop (beat_pop),
    .done_x (gate_done_x),
    .done_lead (gate_done_lead),
    .table_kernel_radius (gate_table_kernel_radius),
    .table_kernel_index (gate_table_kernel_index),
    .read_go (gate_read_go),
    .read_enable (gate_read_enable),
    .read_zero (gate_read_zero),
    .read_macro (gate_read_macro),
    .read_address (gate_read_address),
    .read_kind (gate_read_kind),
    .read_pixel_last (gate_read_pixel_last),
    .read_first_in_row (gate_read_first_in_row),
    .read_stripe_last (gate_read_stripe_last),
    .read_negate (gate_read_negate),
    .read_limit (gate_read_limit),
    .read_width (gate_read_width),
    .read_height (gate_read_height)
  );

  always @(posedge clk) begin
    if (cycles != 5'(RESET_CYCLES)) cycles <= cycles + 1'b1;
  end

  always @* begin
    if (cycles != 5'(RESET_CYCLES)) assume (!rst_n);
  end

  always @* begin
    if (cycles == 5'(RESET_CYCLES)) begin
      assert (gold_done_x == gate_done_x);
      assert (gold_done_lead == gate_done_lead);
      assert (gold_table_kernel_radius == gate_table_kernel_radius);
      assert (gold_table_kernel_index == gate_table_kernel_index);
      assert (gold_read_go == gate_read_go);
      assert (gold_read_enable == gate_read_enable);
      assert (gold_read_zero == gate_read_zero);
      assert (gold_read_macro == gate_read_macro);
      assert (gold_read_address == gate_read_address);
      assert (gold_read_kind == gate_read_kind);
      assert (gold_read_pixel_last == gate_read_pixel_last);
      assert (gold_read_first_in_row == gate_read_first_in_row);
      assert (gold_read_stripe_last == gate_read_stripe_last);
      assert (gold_read_negate == gate_read_negate);
      assert (gold_read_limit == gate_read_limit);
      assert (gold_read_width == gate_read_width);
      assert (gold_read_height == gate_read_height);
    end
  end

endmodule
