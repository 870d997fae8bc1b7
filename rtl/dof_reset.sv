// ============================================================================
// dof_reset.sv
// Reset synchronizers, stretch and distribution
// ============================================================================

module dof_reset #(
  parameter int ROWS = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_mode,
  output logic            core_rst_n,
  output logic            port_rst_n,
  output logic [ROWS-1:0] row_rst_n,
  output logic [ROWS-1:0] east_row_rst_n,
  output logic            egress_rst_n,
  output logic            egress_port_rst_n
);

  localparam int STRETCH = 16;

  logic                       synced_rst_n;
  logic [$clog2(STRETCH)-1:0] stretch_count;
  logic                       stretched_rst_n;
  logic [ROWS-1:1]            row_rst_q;
  logic [ROWS-1:0]            east_rst_q;
  logic [1:0]                 egress_rst_q;
  logic                       egress_synced_rst_n;

  // ----------------------------------------------------------------------------
  // Synchronize and stretch
  // ----------------------------------------------------------------------------

  dof_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synced_rst_n)
  );

  // The internal reset rises exactly STRETCH cycles after synced_rst_n, which
  // covers the row stages, the relays and the slices' own edge registers.
  always_ff @(posedge clk) begin
    if (!synced_rst_n) begin
      stretch_count   <= '0;
      stretched_rst_n <= 1'b0;
    end else begin
      if (stretch_count != '1) begin
        stretch_count <= stretch_count + 1'b1;
      end
      stretched_rst_n <= (stretch_count == '1);
    end
  end

  // ----------------------------------------------------------------------------
  // Slice rows
  // ----------------------------------------------------------------------------

  // Row 0 takes the stretch register itself, row r another r stages. The
  // east column takes one more stage in the centre channel, like its beats.
  always_ff @(posedge clk) begin
    row_rst_q[1] <= stretched_rst_n;
    for (int r = 2; r < ROWS; r++) begin
      row_rst_q[r] <= row_rst_q[r-1];
    end
    east_rst_q[0] <= stretched_rst_n;
    for (int r = 1; r < ROWS; r++) begin
      east_rst_q[r] <= row_rst_q[r];
    end
  end

  // ----------------------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------------------

  // The egress leaves reset two cycles after the core, through a stage in the
  // centre channel and one beside it in the east strip.
  always_ff @(posedge clk) begin
    egress_rst_q[0] <= stretched_rst_n;
    egress_rst_q[1] <= egress_rst_q[0];
  end

  // m_axis_tvalid must fall as early as s_axis_tready, which no stage across
  // the die allows. A second synchronizer, placed halfway between the rst_n
  // pin and the egress, takes rst_n itself and clears the output port. The
  // port still leaves reset with the egress.
  dof_sync u_egress_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (egress_synced_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  // scan_mode holds every reset inactive, in shift and in capture.
  assign core_rst_n = stretched_rst_n | scan_mode;

  // The port handshake registers clear one cycle ahead of the core, so no
  // port shows ready or valid in the first cycle of reset.
  assign port_rst_n = (synced_rst_n & stretched_rst_n) | scan_mode;

  assign row_rst_n[0] = core_rst_n;

  for (genvar r = 1; r < ROWS; r++) begin : g_row
    assign row_rst_n[r] = row_rst_q[r] | scan_mode;
  end

  assign east_row_rst_n = east_rst_q | {ROWS{scan_mode}};

  assign egress_rst_n      = egress_rst_q[1] | scan_mode;
  assign egress_port_rst_n = (egress_synced_rst_n & egress_rst_q[1]) | scan_mode;

endmodule
