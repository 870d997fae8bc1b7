// ============================================================================
// dof_top_xcheck_tb.sv
// Known control outputs of the engine after reset
// ============================================================================

`timescale 1ns / 1ps

module dof_top_xcheck_tb;

  import dof_pkg::*;

  localparam real PERIOD_NS    = 0.704;
  localparam int  RESET_CYCLES = 3;
  localparam int  RUN_CYCLES   = 60;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                s_axis_tready;
  logic                m_axis_tvalid;
  logic [63:0]         m_axis_tdata;
  logic [TID_BITS-1:0] m_axis_tid;
  logic                m_axis_tuser;
  logic                m_axis_tlast;
  logic [27:0]         scan_out;

  int checked = 0;
  int unknown = 0;
  bit unknown_start;

  always #(PERIOD_NS / 2) clk = ~clk;

  // ----------------------------------------------------------------------------
  // Engine with idle inputs
  // ----------------------------------------------------------------------------

  dof_top u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tid    ('0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Reset and checks
  // ----------------------------------------------------------------------------

  // Outputs are sampled at each falling edge from the release of the
  // shortest reset on, when the specification has the top logic in reset.
  task automatic check_controls(int cycle);
    logic [TID_BITS+3:0] controls;
    controls = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tid};
    checked++;
    if ($isunknown(controls)) begin
      unknown++;
      $display("cycle %0d: tready %b tvalid %b tuser %b tlast %b tid %b", cycle,
               s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tid);
    end
  endtask

  // The outputs must start unknown, or the run did not start from X.
  initial begin
    #(PERIOD_NS / 4);
    unknown_start = $isunknown({s_axis_tready, m_axis_tvalid});
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
      @(posedge clk);
    end

    $display("XCHECK dof_top: unknown start %0d, %0d samples, %0d with an unknown control output, s_axis_tready %b",
             unknown_start, checked, unknown, s_axis_tready);
    if (!unknown_start || unknown != 0 || checked != RUN_CYCLES) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
