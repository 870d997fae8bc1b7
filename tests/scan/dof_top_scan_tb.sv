// ============================================================================
// dof_top_scan_tb.sv
// Scan shift through every chain of the engine netlist
// ============================================================================

`timescale 1ns / 1ps

module dof_top_scan_tb;

  localparam int  CHAINS    = 28;
  localparam real PERIOD_NS = 5.0;
  localparam int  MARGIN    = 64;
  localparam int  MARKER    = 7;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length   [CHAINS];
  bit inverted [CHAINS];
  int compared [CHAINS];
  int errors = 0;
  int longest = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  // ----------------------------------------------------------------------------
  // Netlist in shift
  // ----------------------------------------------------------------------------

  // Functional outputs are left open: only the chains are looked at.
  dof_top u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tid    ('0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tid    (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------------------

  // A run of ones ahead of 0011 repeating, so a chain that is one to MARGIN
  // stages too long or too short shows a difference.
  function automatic logic stream(int shift);
    if (shift < 0) begin
      return 1'bx;
    end
    if (shift < MARKER) begin
      return 1'b1;
    end
    return ((shift - MARKER) % 4) >= 2;
  endfunction

  // ----------------------------------------------------------------------------
  // Chains from the stitching report
  // ----------------------------------------------------------------------------

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])
          || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length or polarity for chain %0d", chain);
      end

      // Every stage inverts, since each scan flop passes on its QN.
      if (inverted[chain] != length[chain] % 2) begin
        $error("SCAN FAIL: chain %0d of %0d stages recorded as %s", chain, length[chain],
               inverted[chain] ? "inverted" : "true");
        errors++;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------------

  // After edge n, scan_out of a chain of L stages holds bit n - L of the
  // stream, unknown until the first bit arrives.
  initial begin
    #(PERIOD_NS / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream(0);
    end

    for (int edge_count = 1; edge_count <= longest + MARGIN; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        expected = stream(edge_count - length[chain]) ^ inverted[chain];
        if (edge_count >= length[chain] - MARGIN) begin
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors < 20) begin
              $display("chain %0d edge %0d: scan_out %b, %b expected", chain, edge_count,
                       scan_out[chain], expected);
            end
            errors++;
          end
        end
        scan_in[chain] = stream(edge_count);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d stages, %s, %0d edges compared", chain, length[chain],
               inverted[chain] ? "inverted" : "true", compared[chain]);
    end
    if (errors != 0) begin
      $error("SCAN FAIL: %0d differences", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
