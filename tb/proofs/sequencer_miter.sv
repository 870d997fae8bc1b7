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

  // Every reset of the pipe lasts at least 16 cycles, the stretch after the
  // synchronized rst_n rises. Both copies start from zeros, in reset.
  localparam int RESET_CYCLES = 16;
  localparam int FIRST_X      = HALO_COLS;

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

  // ==========================================================================
  // Reset rule
  // ==========================================================================

  // held: the copies saw rst_n low at the last edge. low_run counts such
  // edges in a row, up to RESET_CYCLES.
  logic       held    = 1'b0;
  logic [4:0] low_run = '0;

  always @(posedge clk) begin
    held    <= !rst_n;
    low_run <= rst_n ? '0 : low_run == 5'(RESET_CYCLES) ? low_run : low_run + 1'b1;
  end

  always @* begin
    if (rst_n && low_run != '0) assume (low_run == 5'(RESET_CYCLES));
  end

  // A read after the first reset, and a later reset, show that the rule
  // leaves traffic and resets to the proof.
  logic operated = 1'b0;

  always @(posedge clk) begin
    if (rst_n && gold_read_go) operated <= 1'b1;
  end

  always @* begin
    cover (rst_n && gold_read_go);
    cover (operated && held && !rst_n && low_run > 5'd2);
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always @* begin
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

  // ==========================================================================
  // State of both copies
  // ==========================================================================

  // The outputs alone are not inductive, so every register and clock gate
  // latch of the two copies is held equal. The one exception is pixel slot
  // 1's stripe_last, which may differ only while rst_n is low: in the first
  // cycle of a reset the mutant loads it from admit_x, and from the second
  // on admit_x holds its reset value.
  always @* begin
    if (held) assert (u_gold.admit_x == 7'(FIRST_X));
    assert (held == (low_run != '0));
    assert (low_run <= 5'(RESET_CYCLES));
    if (rst_n) assert (u_gold.g_pixel[1].stripe_last == u_gate.g_pixel[1].stripe_last);
  end

  // admission
  always @* begin
    assert (u_gold.admit_x == u_gate.admit_x);
    assert (u_gold.admit_reach == u_gate.admit_reach);
    assert (u_gold.admit_slot == u_gate.admit_slot);
    assert (u_gold.admit_row_above == u_gate.admit_row_above);
    assert (u_gold.admit_top == u_gate.admit_top);
    assert (u_gold.admit_lead == u_gate.admit_lead);
    assert (u_gold.admit_done == u_gate.admit_done);
    assert (u_gold.centre_ok == u_gate.centre_ok);
    assert (u_gold.reserved == u_gate.reserved);
  end

  // pixel queue
  for (genvar i = 0; i < 4; i++) begin : g_pixel
    always @* begin
      assert (u_gold.g_pixel[i].x == u_gate.g_pixel[i].x);
      assert (u_gold.g_pixel[i].slot == u_gate.g_pixel[i].slot);
      assert (u_gold.g_pixel[i].top == u_gate.g_pixel[i].top);
      assert (u_gold.g_pixel[i].bottom == u_gate.g_pixel[i].bottom);
      assert (u_gold.g_pixel[i].first_in_row == u_gate.g_pixel[i].first_in_row);
      assert (u_gold.g_pixel[i].radius == u_gate.g_pixel[i].radius);
      assert (u_gold.g_pixel[i].limit == u_gate.g_pixel[i].limit);
      assert (u_gold.g_pixel[i].u_gate_admit.u_icg.enable_latch
              == u_gate.g_pixel[i].u_gate_admit.u_icg.enable_latch);
      assert (u_gold.g_pixel[i].u_gate_lookup.u_icg.enable_latch
              == u_gate.g_pixel[i].u_gate_lookup.u_icg.enable_latch);
    end
    if (i != 1) begin : g_last
      always @* assert (u_gold.g_pixel[i].stripe_last == u_gate.g_pixel[i].stripe_last);
    end
  end

  always @* begin
    assert (u_gold.pixel_write == u_gate.pixel_write);
    assert (u_gold.pixel_lookup == u_gate.pixel_lookup);
    assert (u_gold.pixel_fetch == u_gate.pixel_fetch);
    assert (u_gold.pixel_head == u_gate.pixel_head);
    assert (u_gold.centre_pending == u_gate.centre_pending);
    assert (u_gold.pending_limit == u_gate.pending_limit);
    assert (u_gold.lookup_valid == u_gate.lookup_valid);
    assert (u_gold.lookup_limit == u_gate.lookup_limit);
  end

  // kernel fetch
  always @* begin
    assert (u_gold.fetch_state == u_gate.fetch_state);
    assert (u_gold.fetch_index == u_gate.fetch_index);
    assert (u_gold.fetch_bands == u_gate.fetch_bands);
    assert (u_gold.request_valid == u_gate.request_valid);
    assert (u_gold.request_first == u_gate.request_first);
    assert (u_gold.request_last == u_gate.request_last);
    assert (u_gold.transit_valid == u_gate.transit_valid);
    assert (u_gold.transit_first == u_gate.transit_first);
    assert (u_gold.transit_last == u_gate.transit_last);
    assert (u_gold.arrival_valid == u_gate.arrival_valid);
    assert (u_gold.arrival_first == u_gate.arrival_first);
    assert (u_gold.arrival_last == u_gate.arrival_last);
  end

  // entry FIFO
  for (genvar i = 0; i < 4; i++) begin : g_entry
    always @* begin
      assert (u_gold.g_entry[i].entry == u_gate.g_entry[i].entry);
      assert (u_gold.g_entry[i].first == u_gate.g_entry[i].first);
      assert (u_gold.g_entry[i].last == u_gate.g_entry[i].last);
      assert (u_gold.g_entry[i].u_gate.u_icg.enable_latch
              == u_gate.g_entry[i].u_gate.u_icg.enable_latch);
    end
  end

  always @* begin
    assert (u_gold.entry_write == u_gate.entry_write);
    assert (u_gold.entry_read == u_gate.entry_read);
    assert (u_gold.entry_count == u_gate.entry_count);
  end

  // box generation
  always @* begin
    assert (u_gold.box_valid == u_gate.box_valid);
    assert (u_gold.box_phase == u_gate.box_phase);
    assert (u_gold.box_kind == u_gate.box_kind);
    assert (u_gold.box_pixel_last == u_gate.box_pixel_last);
    assert (u_gold.box_first_in_row == u_gate.box_first_in_row);
    assert (u_gold.box_stripe_last == u_gate.box_stripe_last);
    assert (u_gold.box_limit == u_gate.box_limit);
    assert (u_gold.box_width == u_gate.box_width);
    assert (u_gold.box_below == u_gate.box_below);
    assert (u_gold.box_above == u_gate.box_above);
    assert (u_gold.box_right == u_gate.box_right);
    assert (u_gold.box_left == u_gate.box_left);
    assert (u_gold.box_left_zero == u_gate.box_left_zero);
    assert (u_gold.box_slot == u_gate.box_slot);
    assert (u_gold.box_down == u_gate.box_down);
    assert (u_gold.box_up == u_gate.box_up);
    assert (u_gold.box_top_zero == u_gate.box_top_zero);
    assert (u_gold.u_gate_box.u_icg.enable_latch == u_gate.u_gate_box.u_icg.enable_latch);
  end

  // request register, skid and done position
  always @* begin
    assert (u_gold.main_valid == u_gate.main_valid);
    assert (u_gold.skid_valid == u_gate.skid_valid);
    assert (u_gold.main_request == u_gate.main_request);
    assert (u_gold.skid_request == u_gate.skid_request);
    assert (u_gold.u_gate_main.u_icg.enable_latch == u_gate.u_gate_main.u_icg.enable_latch);
    assert (u_gold.u_gate_skid.u_icg.enable_latch == u_gate.u_gate_skid.u_icg.enable_latch);
    assert (u_gold.done_x == u_gate.done_x);
    assert (u_gold.done_lead == u_gate.done_lead);
  end

endmodule
