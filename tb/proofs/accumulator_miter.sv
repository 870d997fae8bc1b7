// ============================================================================
// accumulator_miter.sv
// Original and mutated accumulator with their normalizers
// ============================================================================

// Both copies see the same parts, from registers on clk as in the pipe, and
// scan_en is held low. The parts keep the rule that part_order_check.sv
// proves of the pipe: no part other than a start reaches the accumulator
// before the first start part after a reset.
module accumulator_miter import dof_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n_d,
  input  logic                        part_valid_d,
  input  logic                        part_start_d,
  input  logic                        part_drop_d,
  input  logic                        part_pixel_last_d,
  input  logic                        part_first_in_row_d,
  input  logic                        part_stripe_last_d,
  input  logic [3*COLOR_SUM_BITS-1:0] part_color_d,
  input  logic [9:0]                  part_area_d
);

  logic                        rst_n;
  logic                        part_valid;
  logic                        part_start;
  logic                        part_drop;
  logic                        part_pixel_last;
  logic                        part_first_in_row;
  logic                        part_stripe_last;
  logic [3*COLOR_SUM_BITS-1:0] part_color;
  logic [9:0]                  part_area;

  always @(posedge clk) begin
    rst_n             <= rst_n_d;
    part_valid        <= part_valid_d;
    part_start        <= part_start_d;
    part_drop         <= part_drop_d;
    part_pixel_last   <= part_pixel_last_d;
    part_first_in_row <= part_first_in_row_d;
    part_stripe_last  <= part_stripe_last_d;
    part_color        <= part_color_d;
    part_area         <= part_area_d;
  end

  // ==========================================================================
  // Part rule
  // ==========================================================================

  logic started = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      started <= 1'b0;
    else if (part_valid && part_start)
      started <= 1'b1;
  end

  always @* begin
    if (part_valid && !part_start) assume (started);
  end

  // ==========================================================================
  // Copies
  // ==========================================================================

  logic                        gold_pixel_valid;
  logic                        gold_pixel_first_in_row;
  logic                        gold_pixel_stripe_last;
  logic [3*COLOR_SUM_BITS-1:0] gold_pixel_color;
  logic [9:0]                  gold_pixel_area;
  logic                        gate_pixel_valid;
  logic                        gate_pixel_first_in_row;
  logic                        gate_pixel_stripe_last;
  logic [3*COLOR_SUM_BITS-1:0] gate_pixel_color;
  logic [9:0]                  gate_pixel_area;
  logic                        gold_out_valid;
  logic                        gold_out_first_in_row;
  logic                        gold_out_stripe_last;
  logic [OUT_PIXEL_BITS-1:0]   gold_out_pixel;
  logic                        gate_out_valid;
  logic                        gate_out_first_in_row;
  logic                        gate_out_stripe_last;
  logic [OUT_PIXEL_BITS-1:0]   gate_out_pixel;

  dof_accumulator u_gold (
    .clk, .rst_n, .scan_en (1'b0),
    .part_valid, .part_start, .part_drop, .part_pixel_last, .part_first_in_row,
    .part_stripe_last, .part_color, .part_area,
    .pixel_valid        (gold_pixel_valid),
    .pixel_first_in_row (gold_pixel_first_in_row),
    .pixel_stripe_last  (gold_pixel_stripe_last),
    .pixel_color        (gold_pixel_color),
    .pixel_area         (gold_pixel_area)
  );

  dof_accumulator_mutant u_gate (
    .clk, .rst_n, .scan_en (1'b0),
    .part_valid, .part_start, .part_drop, .part_pixel_last, .part_first_in_row,
    .part_stripe_last, .part_color, .part_area,
    .pixel_valid        (gate_pixel_valid),
    .pixel_first_in_row (gate_pixel_first_in_row),
    .pixel_stripe_last  (gate_pixel_stripe_last),
    .pixel_color        (gate_pixel_color),
    .pixel_area         (gate_pixel_area)
  );

  dof_normalizer u_gold_normalizer (
    .clk, .rst_n, .scan_en (1'b0),
    .pixel_valid        (gold_pixel_valid),
    .pixel_first_in_row (gold_pixel_first_in_row),
    .pixel_stripe_last  (gold_pixel_stripe_last),
    .pixel_color        (gold_pixel_color),
    .pixel_area         (gold_pixel_area),
    .out_valid          (gold_out_valid),
    .out_first_in_row   (gold_out_first_in_row),
    .out_stripe_last    (gold_out_stripe_last),
    .out_pixel          (gold_out_pixel)
  );

  dof_normalizer u_gate_normalizer (
    .clk, .rst_n, .scan_en (1'b0),
    .pixel_valid        (gate_pixel_valid),
    .pixel_first_in_row (gate_pixel_first_in_row),
    .pixel_stripe_last  (gate_pixel_stripe_last),
    .pixel_color        (gate_pixel_color),
    .pixel_area         (gate_pixel_area),
    .out_valid          (gate_out_valid),
    .out_first_in_row   (gate_out_first_in_row),
    .out_stripe_last    (gate_out_stripe_last),
    .out_pixel          (gate_out_pixel)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always @* begin
    assert (gold_out_valid == gate_out_valid);
    assert (gold_out_first_in_row == gate_out_first_in_row);
    assert (gold_out_stripe_last == gate_out_stripe_last);
    assert (gold_out_pixel == gate_out_pixel);
  end

  // ==========================================================================
  // State of both copies
  // ==========================================================================

  // The colour sums differ from a reset until the first start part loads
  // them; no pixel completes in between.
  always @* begin
    if (started) assert (gold_pixel_color == gate_pixel_color);
    if (gold_pixel_valid) assert (started);
    assert (gold_pixel_valid == gate_pixel_valid);
    assert (gold_pixel_first_in_row == gate_pixel_first_in_row);
    assert (gold_pixel_stripe_last == gate_pixel_stripe_last);
    assert (gold_pixel_area == gate_pixel_area);
    assert (u_gold.u_gate_sum.u_icg.enable_latch == u_gate.u_gate_sum.u_icg.enable_latch);
    assert (u_gold.u_gate_flag.u_icg.enable_latch == u_gate.u_gate_flag.u_icg.enable_latch);
  end

  // normalizer stages
  always @* assert (u_gold_normalizer.valid == u_gate_normalizer.valid);

  for (genvar s = 0; s <= 5; s++) begin : g_stage
    always @* begin
      assert (u_gold_normalizer.g_stage[s].stage_marks == u_gate_normalizer.g_stage[s].stage_marks);
      assert (u_gold_normalizer.g_stage[s].u_gate.u_icg.enable_latch
              == u_gate_normalizer.g_stage[s].u_gate.u_icg.enable_latch);
    end
    if (s < 5) begin : g_area
      always @* assert (u_gold_normalizer.g_stage[s].g_area.area
                        == u_gate_normalizer.g_stage[s].g_area.area);
    end
  end

  // dividers
  for (genvar k = 0; k < 3; k++) begin : g_color
    always @* begin
      assert (u_gold_normalizer.g_color[k].u_divider.dividend
              == u_gate_normalizer.g_color[k].u_divider.dividend);
      assert (u_gold_normalizer.g_color[k].u_divider.u_gate_dividend.u_icg.enable_latch
              == u_gate_normalizer.g_color[k].u_divider.u_gate_dividend.u_icg.enable_latch);
    end
    for (genvar s = 0; s < 5; s++) begin : g_step
      always @* begin
        assert (u_gold_normalizer.g_color[k].u_divider.g_stage[s].result
                == u_gate_normalizer.g_color[k].u_divider.g_stage[s].result);
        assert (u_gold_normalizer.g_color[k].u_divider.g_stage[s].u_gate.u_icg.enable_latch
                == u_gate_normalizer.g_color[k].u_divider.g_stage[s].u_gate.u_icg.enable_latch);
      end
    end
  end

endmodule
