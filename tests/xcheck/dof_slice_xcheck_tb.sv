// ============================================================================
// dof_slice_xcheck_tb.sv
// Known control outputs of one slice after reset
// ============================================================================

`timescale 1ns / 1ps

module dof_slice_xcheck_tb;

  import dof_pkg::*;

  localparam real PERIOD_NS    = 0.704;
  localparam int  RESET_CYCLES = 3;
  localparam int  RUN_CYCLES   = 60;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [PIPES_PER_SLICE-1:0] in_credit;
  logic                       out_valid;
  logic [PIPE_BITS-1:0]       out_pipe;
  logic [OUT_DATA_BITS-1:0]   out_data;
  logic [TID_BITS-1:0]        out_tid;
  logic                       out_line;
  logic                       out_last;
  logic [3:0]                 scan_out;

  int checked = 0;
  int unknown = 0;
  bit unknown_start;

  always #(PERIOD_NS / 2) clk = ~clk;

  // ----------------------------------------------------------------------------
  // Slice with idle inputs
  // ----------------------------------------------------------------------------

  dof_slice u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_pipe    ('0),
    .in_cfg     (1'b0),
    .in_first   (1'b0),
    .in_last    (1'b0),
    .in_tid     ('0),
    .in_set     (1'b0),
    .in_data    ('0),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_pipe   (out_pipe),
    .out_data   (out_data),
    .out_tid    (out_tid),
    .out_line   (out_line),
    .out_last   (out_last),
    .out_credit (1'b0),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Reset and checks
  // ----------------------------------------------------------------------------

  task automatic check_controls(int cycle);
    checked++;
    if ($isunknown({in_credit, out_valid, out_line, out_last})) begin
      unknown++;
      $display("cycle %0d: in_credit %b out_valid %b out_line %b out_last %b", cycle,
               in_credit, out_valid, out_line, out_last);
    end
  endtask

  // The outputs must start unknown, or the run did not start from X.
  initial begin
    #(PERIOD_NS / 4);
    unknown_start = $isunknown({in_credit, out_valid});
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
      @(posedge clk);
    end

    $display("XCHECK dof_slice: unknown start %0d, %0d samples, %0d with an unknown control output",
             unknown_start, checked, unknown);
    if (!unknown_start || unknown != 0 || checked != RUN_CYCLES) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
