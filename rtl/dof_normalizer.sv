// ============================================================================
// dof_normalizer.sv
// Colour sums divided by the accepted area
// ============================================================================

module dof_normalizer import dof_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        pixel_valid,
  input  logic                        pixel_first_in_row,
  input  logic                        pixel_stripe_last,
  input  logic [3*COLOR_SUM_BITS-1:0] pixel_color,
  input  logic [9:0]                  pixel_area,
  output logic                        out_valid,
  output logic                        out_first_in_row,
  output logic                        out_stripe_last,
  output logic [OUT_PIXEL_BITS-1:0]   out_pixel
);

  localparam int C      = COLOR_SUM_BITS;
  localparam int STAGES = 5;

  // --------------------------------------------------------------------------
  // Valid, marks and area along the dividers
  // --------------------------------------------------------------------------

  logic [STAGES:0]      valid;
  logic [STAGES*10-1:0] stage_area;
  logic [1:0]           marks [STAGES+1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[STAGES-1:0], pixel_valid};
  end

  for (genvar s = 0; s <= STAGES; s++) begin : g_stage
    logic       stage_clk;
    logic       load;
    logic [1:0] marks_in;

    if (s == 0) begin : g_first
      assign load     = pixel_valid;
      assign marks_in = {pixel_first_in_row, pixel_stripe_last};
    end else begin : g_next
      assign load     = valid[s-1];
      assign marks_in = marks[s-1];
    end

    dof_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [1:0] stage_marks;

    always_ff @(posedge stage_clk) begin
      if (!rst_n)
        stage_marks <= '0;
      else
        stage_marks <= marks_in;
    end

    assign marks[s] = stage_marks;

    // The divisor of the next stage; the last stage needs none
    if (s < STAGES) begin : g_area
      logic [9:0] area_in;
      logic [9:0] area;

      if (s == 0) begin : g_input
        assign area_in = pixel_area;
      end else begin : g_chain
        assign area_in = stage_area[(s-1)*10 +: 10];
      end

      always_ff @(posedge stage_clk) begin
        if (!rst_n)
          area <= '0;
        else
          area <= area_in;
      end

      assign stage_area[s*10 +: 10] = area;
    end
  end

  // --------------------------------------------------------------------------
  // Dividers
  // --------------------------------------------------------------------------

  logic [STAGES:0] load;

  assign load = {valid[STAGES-1:0], pixel_valid};

  for (genvar k = 0; k < 3; k++) begin : g_color
    dof_divider #(
      .STAGES (STAGES)
    ) u_divider (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load       (load),
      .color      (pixel_color[k*C +: C]),
      .area       (pixel_area),
      .stage_area (stage_area),
      .quotient   (out_pixel[k*10 +: 10])
    );
  end

  assign out_valid        = valid[STAGES];
  assign out_first_in_row = marks[STAGES][1];
  assign out_stripe_last  = marks[STAGES][0];

endmodule
