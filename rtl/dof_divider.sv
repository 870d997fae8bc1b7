// ============================================================================
// dof_divider.sv
// Pipelined restoring divider for one colour
// ============================================================================

module dof_divider import dof_pkg::*; #(
  parameter int STAGES = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [STAGES:0]           load,
  input  logic [COLOR_SUM_BITS-1:0] color,
  input  logic [9:0]                area,
  input  logic [STAGES*10-1:0]      stage_area,
  output logic [9:0]                quotient
);

  // Remainder in the upper 11 bits, dividend bits still to enter and
  // quotient bits already formed in the lower 10
  localparam int STATE_BITS = 21;
  localparam int STEPS      = 10 / STAGES;

  logic [STATE_BITS-1:0] state [STAGES+1];

  // --------------------------------------------------------------------------
  // Dividend 2C + A
  // --------------------------------------------------------------------------

  logic dividend_clk;

  dof_clock_gate u_gate_dividend (
    .clk         (clk),
    .enable      (load[0] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dividend_clk)
  );

  logic [STATE_BITS-1:0] dividend;

  always_ff @(posedge dividend_clk) begin
    if (!rst_n)
      dividend <= '0;
    else
      dividend <= {color, 1'b0} + STATE_BITS'(area);
  end

  assign state[0] = dividend;

  // --------------------------------------------------------------------------
  // Division steps
  // --------------------------------------------------------------------------

  // A legal kernel gives a quotient below 1024, so the remainder starts
  // below the divisor and ten steps suffice.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic                  stage_clk;
    logic [10:0]           divisor;
    logic [STATE_BITS-1:0] next;
    logic [STATE_BITS-1:0] result;

    assign divisor = {stage_area[s*10 +: 10], 1'b0};

    always_comb begin
      next = state[s];
      for (int i = 0; i < STEPS; i++) begin
        logic [11:0] trial;
        logic [11:0] difference;
        trial      = next[STATE_BITS-1:9];
        difference = trial - {1'b0, divisor};
        if (!difference[11])
          next = {difference[10:0], next[8:0], 1'b1};
        else
          next = {trial[10:0], next[8:0], 1'b0};
      end
    end

    dof_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[s+1] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n)
        result <= '0;
      else
        result <= next;
    end

    assign state[s+1] = result;
  end

  assign quotient = state[STAGES][9:0];

endmodule
