// ============================================================================
// dof_top.sv
// Depth-of-field engine with six slices
// ============================================================================

module dof_top import dof_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  // Bits 63:38 and 127:102 carry no pixel field and the line mark is not
  // checked, so parts of these two ports have no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]        s_axis_tdata,
  input  logic [2:0]          s_axis_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TID_BITS-1:0] s_axis_tid,
  input  logic                s_axis_tlast,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic [63:0]         m_axis_tdata,
  output logic [TID_BITS-1:0] m_axis_tid,
  output logic                m_axis_tuser,
  output logic                m_axis_tlast,
  input  logic                scan_en,
  input  logic                scan_mode,
  // The top's own chains (scan_in[27:24]) are stitched in the layout flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [27:0]         scan_out
);

  localparam int P    = PIPES_PER_SLICE;
  localparam int ROWS = NUM_SLICES / 2;

  // dispatch beat: valid, pipe, cfg, first, last, tid, set, data
  localparam int DISPATCH_BITS = 5 + PIPE_BITS + TID_BITS + IN_DATA_BITS;

  // slice output beat: valid, pipe, data, tid, line, last
  localparam int OUTPUT_BITS = 3 + PIPE_BITS + OUT_DATA_BITS + TID_BITS;

  logic                               core_rst_n;
  logic                               port_rst_n;
  logic [ROWS-1:0]                    row_rst_n;
  logic [ROWS-1:0]                    east_row_rst_n;
  logic                               egress_rst_n;
  logic                               egress_port_rst_n;

  logic [NUM_SLICES-1:0]              dispatch_valid;
  logic [NUM_SLICES*PIPE_BITS-1:0]    dispatch_pipe;
  logic [NUM_SLICES-1:0]              dispatch_cfg;
  logic [NUM_SLICES-1:0]              dispatch_first;
  logic [NUM_SLICES-1:0]              dispatch_last;
  logic [NUM_SLICES*TID_BITS-1:0]     dispatch_tid;
  logic [NUM_SLICES-1:0]              dispatch_set;
  logic [NUM_SLICES*IN_DATA_BITS-1:0] dispatch_data;
  logic [NUM_PIPES-1:0]               credit_return;

  logic [NUM_SLICES-1:0]              in_valid;
  logic [NUM_SLICES*PIPE_BITS-1:0]    in_pipe;
  logic [NUM_SLICES-1:0]              in_cfg;
  logic [NUM_SLICES-1:0]              in_first;
  logic [NUM_SLICES-1:0]              in_last;
  logic [NUM_SLICES*TID_BITS-1:0]     in_tid;
  logic [NUM_SLICES-1:0]              in_set;
  logic [NUM_SLICES*IN_DATA_BITS-1:0] in_data;
  logic [NUM_PIPES-1:0]               in_credit;

  logic [NUM_SLICES-1:0]               slice_valid;
  logic [NUM_SLICES*PIPE_BITS-1:0]     slice_pipe;
  logic [NUM_SLICES*OUT_DATA_BITS-1:0] slice_data;
  logic [NUM_SLICES*TID_BITS-1:0]      slice_tid;
  logic [NUM_SLICES-1:0]               slice_line;
  logic [NUM_SLICES-1:0]               slice_last;
  logic [NUM_SLICES-1:0]               slice_credit;

  logic [NUM_SLICES-1:0]               out_valid;
  logic [NUM_SLICES*PIPE_BITS-1:0]     out_pipe;
  logic [NUM_SLICES*OUT_DATA_BITS-1:0] out_data;
  logic [NUM_SLICES*TID_BITS-1:0]      out_tid;
  logic [NUM_SLICES-1:0]               out_line;
  logic [NUM_SLICES-1:0]               out_last;
  logic [NUM_SLICES-1:0]               out_credit;

  logic [NUM_PIPES-1:0] egress_pipe_release;
  logic                 egress_tid_release_valid;
  logic [TID_BITS-1:0]  egress_tid_release_tid;
  logic [NUM_PIPES-1:0] pipe_release;
  logic                 tid_release_valid;
  logic [TID_BITS-1:0]  tid_release_tid;

  localparam int RELEASE_BITS = NUM_PIPES + 1 + TID_BITS;

  logic [RELEASE_BITS-1:0] release_east;

  assign scan_out[27:24] = '0;

  // ----------------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------------

  dof_reset #(
    .ROWS (ROWS)
  ) u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .port_rst_n        (port_rst_n),
    .row_rst_n         (row_rst_n),
    .east_row_rst_n    (east_row_rst_n),
    .egress_rst_n      (egress_rst_n),
    .egress_port_rst_n (egress_port_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------------------

  dof_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tid        (s_axis_tid),
    .s_axis_tlast      (s_axis_tlast),
    .dispatch_valid    (dispatch_valid),
    .dispatch_pipe     (dispatch_pipe),
    .dispatch_cfg      (dispatch_cfg),
    .dispatch_first    (dispatch_first),
    .dispatch_last     (dispatch_last),
    .dispatch_tid      (dispatch_tid),
    .dispatch_set      (dispatch_set),
    .dispatch_data     (dispatch_data),
    .credit_return     (credit_return),
    .pipe_release      (pipe_release),
    .tid_release_valid (tid_release_valid),
    .tid_release_tid   (tid_release_tid)
  );

  // ----------------------------------------------------------------------------
  // Slices, column s%2 and row s/2
  // ----------------------------------------------------------------------------

  dof_slice u_slice0 (
    .clk        (clk),
    .rst_n      (row_rst_n[0]),
    .in_valid   (in_valid[0]),
    .in_pipe    (in_pipe[0*PIPE_BITS +: PIPE_BITS]),
    .in_cfg     (in_cfg[0]),
    .in_first   (in_first[0]),
    .in_last    (in_last[0]),
    .in_tid     (in_tid[0*TID_BITS +: TID_BITS]),
    .in_set     (in_set[0]),
    .in_data    (in_data[0*IN_DATA_BITS +: IN_DATA_BITS]),
    .in_credit  (in_credit[0*P +: P]),
    .out_valid  (out_valid[0]),
    .out_pipe   (out_pipe[0*PIPE_BITS +: PIPE_BITS]),
    .out_data   (out_data[0*OUT_DATA_BITS +: OUT_DATA_BITS]),
    .out_tid    (out_tid[0*TID_BITS +: TID_BITS]),
    .out_line   (out_line[0]),
    .out_last   (out_last[0]),
    .out_credit (out_credit[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  dof_slice u_slice1 (
    .clk        (clk),
    .rst_n      (east_row_rst_n[0]),
    .in_valid   (in_valid[1]),
    .in_pipe    (in_pipe[1*PIPE_BITS +: PIPE_BITS]),
    .in_cfg     (in_cfg[1]),
    .in_first   (in_first[1]),
    .in_last    (in_last[1]),
    .in_tid     (in_tid[1*TID_BITS +: TID_BITS]),
    .in_set     (in_set[1]),
    .in_data    (in_data[1*IN_DATA_BITS +: IN_DATA_BITS]),
    .in_credit  (in_credit[1*P +: P]),
    .out_valid  (out_valid[1]),
    .out_pipe   (out_pipe[1*PIPE_BITS +: PIPE_BITS]),
    .out_data   (out_data[1*OUT_DATA_BITS +: OUT_DATA_BITS]),
    .out_tid    (out_tid[1*TID_BITS +: TID_BITS]),
    .out_line   (out_line[1]),
    .out_last   (out_last[1]),
    .out_credit (out_credit[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  dof_slice u_slice2 (
    .clk        (clk),
    .rst_n      (row_rst_n[1]),
    .in_valid   (in_valid[2]),
    .in_pipe    (in_pipe[2*PIPE_BITS +: PIPE_BITS]),
    .in_cfg     (in_cfg[2]),
    .in_first   (in_first[2]),
    .in_last    (in_last[2]),
    .in_tid     (in_tid[2*TID_BITS +: TID_BITS]),
    .in_set     (in_set[2]),
    .in_data    (in_data[2*IN_DATA_BITS +: IN_DATA_BITS]),
    .in_credit  (in_credit[2*P +: P]),
    .out_valid  (out_valid[2]),
    .out_pipe   (out_pipe[2*PIPE_BITS +: PIPE_BITS]),
    .out_data   (out_data[2*OUT_DATA_BITS +: OUT_DATA_BITS]),
    .out_tid    (out_tid[2*TID_BITS +: TID_BITS]),
    .out_line   (out_line[2]),
    .out_last   (out_last[2]),
    .out_credit (out_credit[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  dof_slice u_slice3 (
    .clk        (clk),
    .rst_n      (east_row_rst_n[1]),
    .in_valid   (in_valid[3]),
    .in_pipe    (in_pipe[3*PIPE_BITS +: PIPE_BITS]),
    .in_cfg     (in_cfg[3]),
    .in_first   (in_first[3]),
    .in_last    (in_last[3]),
    .in_tid     (in_tid[3*TID_BITS +: TID_BITS]),
    .in_set     (in_set[3]),
    .in_data    (in_data[3*IN_DATA_BITS +: IN_DATA_BITS]),
    .in_credit  (in_credit[3*P +: P]),
    .out_valid  (out_valid[3]),
    .out_pipe   (out_pipe[3*PIPE_BITS +: PIPE_BITS]),
    .out_data   (out_data[3*OUT_DATA_BITS +: OUT_DATA_BITS]),
    .out_tid    (out_tid[3*TID_BITS +: TID_BITS]),
    .out_line   (out_line[3]),
    .out_last   (out_last[3]),
    .out_credit (out_credit[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  dof_slice u_slice4 (
    .clk        (clk),
    .rst_n      (row_rst_n[2]),
    .in_valid   (in_valid[4]),
    .in_pipe    (in_pipe[4*PIPE_BITS +: PIPE_BITS]),
    .in_cfg     (in_cfg[4]),
    .in_first   (in_first[4]),
    .in_last    (in_last[4]),
    .in_tid     (in_tid[4*TID_BITS +: TID_BITS]),
    .in_set     (in_set[4]),
    .in_data    (in_data[4*IN_DATA_BITS +: IN_DATA_BITS]),
    .in_credit  (in_credit[4*P +: P]),
    .out_valid  (out_valid[4]),
    .out_pipe   (out_pipe[4*PIPE_BITS +: PIPE_BITS]),
    .out_data   (out_data[4*OUT_DATA_BITS +: OUT_DATA_BITS]),
    .out_tid    (out_tid[4*TID_BITS +: TID_BITS]),
    .out_line   (out_line[4]),
    .out_last   (out_last[4]),
    .out_credit (out_credit[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  dof_slice u_slice5 (
    .clk        (clk),
    .rst_n      (east_row_rst_n[2]),
    .in_valid   (in_valid[5]),
    .in_pipe    (in_pipe[5*PIPE_BITS +: PIPE_BITS]),
    .in_cfg     (in_cfg[5]),
    .in_first   (in_first[5]),
    .in_last    (in_last[5]),
    .in_tid     (in_tid[5*TID_BITS +: TID_BITS]),
    .in_set     (in_set[5]),
    .in_data    (in_data[5*IN_DATA_BITS +: IN_DATA_BITS]),
    .in_credit  (in_credit[5*P +: P]),
    .out_valid  (out_valid[5]),
    .out_pipe   (out_pipe[5*PIPE_BITS +: PIPE_BITS]),
    .out_data   (out_data[5*OUT_DATA_BITS +: OUT_DATA_BITS]),
    .out_tid    (out_tid[5*TID_BITS +: TID_BITS]),
    .out_line   (out_line[5]),
    .out_last   (out_last[5]),
    .out_credit (out_credit[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  // ----------------------------------------------------------------------------
  // Centre channel relays
  // ----------------------------------------------------------------------------

  // Beats and credits between the strips and the far slice column take one
  // register in the centre channel, and slice outputs bound for the egress a
  // second one in the east strip. A slice width of bare wire over the slices
  // takes about a whole cycle at SS, and these stages sit in the channels
  // where the wires can be buffered.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int WEST = 2 * r;
    localparam int EAST = 2 * r + 1;

    logic [OUTPUT_BITS-1:0] output_centre;
    logic                   credit_east;

    // west column, straight from the ingress and to the egress
    assign in_valid[WEST]                                  = dispatch_valid[WEST];
    assign in_pipe[WEST*PIPE_BITS +: PIPE_BITS]            = dispatch_pipe[WEST*PIPE_BITS +: PIPE_BITS];
    assign in_cfg[WEST]                                    = dispatch_cfg[WEST];
    assign in_first[WEST]                                  = dispatch_first[WEST];
    assign in_last[WEST]                                   = dispatch_last[WEST];
    assign in_tid[WEST*TID_BITS +: TID_BITS]               = dispatch_tid[WEST*TID_BITS +: TID_BITS];
    assign in_set[WEST]                                    = dispatch_set[WEST];
    assign in_data[WEST*IN_DATA_BITS +: IN_DATA_BITS]      = dispatch_data[WEST*IN_DATA_BITS +: IN_DATA_BITS];
    assign credit_return[WEST*P +: P]                      = in_credit[WEST*P +: P];

    assign slice_valid[EAST]                               = out_valid[EAST];
    assign slice_pipe[EAST*PIPE_BITS +: PIPE_BITS]         = out_pipe[EAST*PIPE_BITS +: PIPE_BITS];
    assign slice_data[EAST*OUT_DATA_BITS +: OUT_DATA_BITS] = out_data[EAST*OUT_DATA_BITS +: OUT_DATA_BITS];
    assign slice_tid[EAST*TID_BITS +: TID_BITS]            = out_tid[EAST*TID_BITS +: TID_BITS];
    assign slice_line[EAST]                                = out_line[EAST];
    assign slice_last[EAST]                                = out_last[EAST];
    assign out_credit[EAST]                                = slice_credit[EAST];

    // east column dispatch and its credits
    dof_relay #(
      .WIDTH (DISPATCH_BITS)
    ) u_dispatch_relay (
      .clk      (clk),
      .in_data  ({dispatch_valid[EAST],
                  dispatch_pipe[EAST*PIPE_BITS +: PIPE_BITS],
                  dispatch_cfg[EAST],
                  dispatch_first[EAST],
                  dispatch_last[EAST],
                  dispatch_tid[EAST*TID_BITS +: TID_BITS],
                  dispatch_set[EAST],
                  dispatch_data[EAST*IN_DATA_BITS +: IN_DATA_BITS]}),
      .out_data ({in_valid[EAST],
                  in_pipe[EAST*PIPE_BITS +: PIPE_BITS],
                  in_cfg[EAST],
                  in_first[EAST],
                  in_last[EAST],
                  in_tid[EAST*TID_BITS +: TID_BITS],
                  in_set[EAST],
                  in_data[EAST*IN_DATA_BITS +: IN_DATA_BITS]})
    );

    dof_relay #(
      .WIDTH (P)
    ) u_in_credit_relay (
      .clk      (clk),
      .in_data  (in_credit[EAST*P +: P]),
      .out_data (credit_return[EAST*P +: P])
    );

    // west column output and its credits
    dof_relay #(
      .WIDTH (OUTPUT_BITS)
    ) u_output_relay (
      .clk      (clk),
      .in_data  ({out_valid[WEST],
                  out_pipe[WEST*PIPE_BITS +: PIPE_BITS],
                  out_data[WEST*OUT_DATA_BITS +: OUT_DATA_BITS],
                  out_tid[WEST*TID_BITS +: TID_BITS],
                  out_line[WEST],
                  out_last[WEST]}),
      .out_data (output_centre)
    );

    dof_relay #(
      .WIDTH (OUTPUT_BITS)
    ) u_output_east (
      .clk      (clk),
      .in_data  (output_centre),
      .out_data ({slice_valid[WEST],
                  slice_pipe[WEST*PIPE_BITS +: PIPE_BITS],
                  slice_data[WEST*OUT_DATA_BITS +: OUT_DATA_BITS],
                  slice_tid[WEST*TID_BITS +: TID_BITS],
                  slice_line[WEST],
                  slice_last[WEST]})
    );

    dof_relay #(
      .WIDTH (1)
    ) u_out_credit_east (
      .clk      (clk),
      .in_data  (slice_credit[WEST]),
      .out_data (credit_east)
    );

    dof_relay #(
      .WIDTH (1)
    ) u_out_credit_relay (
      .clk      (clk),
      .in_data  (credit_east),
      .out_data (out_credit[WEST])
    );
  end

  // ----------------------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------------------

  dof_egress u_egress (
    .clk               (clk),
    .rst_n             (egress_rst_n),
    .port_rst_n        (egress_port_rst_n),
    .scan_en           (scan_en),
    .slice_valid       (slice_valid),
    .slice_pipe        (slice_pipe),
    .slice_data        (slice_data),
    .slice_tid         (slice_tid),
    .slice_line        (slice_line),
    .slice_last        (slice_last),
    .slice_credit      (slice_credit),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tid        (m_axis_tid),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .pipe_release      (egress_pipe_release),
    .tid_release_valid (egress_tid_release_valid),
    .tid_release_tid   (egress_tid_release_tid)
  );

  // Release events cross the die from the egress to the ingress through a
  // register in the east strip and one in the centre channel.
  dof_relay #(
    .WIDTH (RELEASE_BITS)
  ) u_release_east (
    .clk      (clk),
    .in_data  ({egress_pipe_release, egress_tid_release_valid, egress_tid_release_tid}),
    .out_data (release_east)
  );

  dof_relay #(
    .WIDTH (RELEASE_BITS)
  ) u_release_relay (
    .clk      (clk),
    .in_data  (release_east),
    .out_data ({pipe_release, tid_release_valid, tid_release_tid})
  );

endmodule
