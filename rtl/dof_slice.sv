// ============================================================================
// dof_slice.sv
// Slice of two pipelines with shared table sets
// ============================================================================

module dof_slice import dof_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic [PIPE_BITS-1:0]       in_pipe,
  input  logic                       in_cfg,
  input  logic                       in_first,
  input  logic                       in_last,
  input  logic [TID_BITS-1:0]        in_tid,
  input  logic                       in_set,
  input  logic [IN_DATA_BITS-1:0]    in_data,
  output logic [PIPES_PER_SLICE-1:0] in_credit,
  output logic                       out_valid,
  output logic [PIPE_BITS-1:0]       out_pipe,
  output logic [OUT_DATA_BITS-1:0]   out_data,
  output logic [TID_BITS-1:0]        out_tid,
  output logic                       out_line,
  output logic                       out_last,
  input  logic                       out_credit,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  // Chains are stitched in the layout flow, so scan_in has no reader here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                 scan_out
);

  localparam int P = PIPES_PER_SLICE;

  logic                    rst_q;
  logic                    slice_rst_n;
  logic                    valid_q;
  // pipe_q has no reader at one pipeline a slice
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PIPE_BITS-1:0]    pipe_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    cfg_q;
  logic                    first_q;
  logic                    last_q;
  logic [TID_BITS-1:0]     tid_q;
  logic                    set_q;
  logic [IN_DATA_BITS-1:0] data_q;
  logic                    out_credit_q;

  logic [P-1:0]               pipe_in_valid;
  logic [P-1:0]               pipe_in_credit;
  logic [P-1:0]               table_set;
  logic [P*8-1:0]             table_depth;
  logic [P*4-1:0]             table_radius;
  logic [P*4-1:0]             table_kernel_radius;
  logic [P*4-1:0]             table_kernel_index;
  logic [P*16-1:0]            table_kernel_entry;
  logic [P*8-1:0]             table_threshold;
  logic [P-1:0]               pipe_out_valid;
  logic [P-1:0]               pipe_out_ready;
  logic [P*OUT_DATA_BITS-1:0] pipe_out_data;
  logic [P*TID_BITS-1:0]      pipe_out_tid;
  logic [P-1:0]               pipe_out_line;
  logic [P-1:0]               pipe_out_last;

  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Edge registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign slice_rst_n = rst_q | scan_mode;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      valid_q      <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      valid_q      <= in_valid;
      out_credit_q <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    pipe_q  <= in_pipe;
    cfg_q   <= in_cfg;
    first_q <= in_first;
    last_q  <= in_last;
    tid_q   <= in_tid;
    set_q   <= in_set;
    data_q  <= in_data;
  end

  // ----------------------------------------------------------------------------
  // Pipelines
  // ----------------------------------------------------------------------------

  // beat select
  if (P == 1) begin : g_select_single
    assign pipe_in_valid = valid_q & !cfg_q;
  end else begin : g_select_pair
    for (genvar p = 0; p < P; p++) begin : g_pipe
      assign pipe_in_valid[p] = valid_q & !cfg_q & (pipe_q == PIPE_BITS'(p));
    end
  end

  dof_pipe u_pipe0 (
    .clk                 (clk),
    .rst_n               (slice_rst_n),
    .scan_en             (scan_en),
    .in_valid            (pipe_in_valid[0]),
    .in_first            (first_q),
    .in_last             (last_q),
    .in_tid              (tid_q),
    .in_set              (set_q),
    .in_data             (data_q),
    .in_credit           (pipe_in_credit[0]),
    .table_set           (table_set[0]),
    .table_depth         (table_depth[7:0]),
    .table_radius        (table_radius[3:0]),
    .table_kernel_radius (table_kernel_radius[3:0]),
    .table_kernel_index  (table_kernel_index[3:0]),
    .table_kernel_entry  (table_kernel_entry[15:0]),
    .table_threshold     (table_threshold[7:0]),
    .out_valid           (pipe_out_valid[0]),
    .out_ready           (pipe_out_ready[0]),
    .out_data            (pipe_out_data[OUT_DATA_BITS-1:0]),
    .out_tid             (pipe_out_tid[TID_BITS-1:0]),
    .out_line            (pipe_out_line[0]),
    .out_last            (pipe_out_last[0])
  );

  if (P == 2) begin : g_pipe1

    dof_pipe u_pipe1 (
      .clk                 (clk),
      .rst_n               (slice_rst_n),
      .scan_en             (scan_en),
      .in_valid            (pipe_in_valid[1]),
      .in_first            (first_q),
      .in_last             (last_q),
      .in_tid              (tid_q),
      .in_set              (set_q),
      .in_data             (data_q),
      .in_credit           (pipe_in_credit[1]),
      .table_set           (table_set[1]),
      .table_depth         (table_depth[15:8]),
      .table_radius        (table_radius[7:4]),
      .table_kernel_radius (table_kernel_radius[7:4]),
      .table_kernel_index  (table_kernel_index[7:4]),
      .table_kernel_entry  (table_kernel_entry[31:16]),
      .table_threshold     (table_threshold[15:8]),
      .out_valid           (pipe_out_valid[1]),
      .out_ready           (pipe_out_ready[1]),
      .out_data            (pipe_out_data[2*OUT_DATA_BITS-1:OUT_DATA_BITS]),
      .out_tid             (pipe_out_tid[2*TID_BITS-1:TID_BITS]),
      .out_line            (pipe_out_line[1]),
      .out_last            (pipe_out_last[1])
    );

  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      in_credit <= '0;
    end else begin
      in_credit <= pipe_in_credit;
    end
  end

  // ----------------------------------------------------------------------------
  // Table sets
  // ----------------------------------------------------------------------------

  dof_tables u_tables (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .scan_en            (scan_en),
    .cfg_valid          (valid_q & cfg_q),
    .cfg_set            (set_q),
    .cfg_addr           (data_q[CFG_ADDR_BITS-1:0]),
    .cfg_data           (data_q[CFG_ADDR_BITS +: CFG_DATA_BITS]),
    .read_set           (table_set),
    .read_depth         (table_depth),
    .read_radius        (table_radius),
    .read_kernel_radius (table_kernel_radius),
    .read_kernel_index  (table_kernel_index),
    .read_kernel_entry  (table_kernel_entry),
    .read_threshold     (table_threshold)
  );

  // ----------------------------------------------------------------------------
  // Output merge
  // ----------------------------------------------------------------------------

  dof_slice_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .scan_en    (scan_en),
    .pipe_valid (pipe_out_valid),
    .pipe_ready (pipe_out_ready),
    .pipe_data  (pipe_out_data),
    .pipe_tid   (pipe_out_tid),
    .pipe_line  (pipe_out_line),
    .pipe_last  (pipe_out_last),
    .credit     (out_credit_q),
    .out_valid  (out_valid),
    .out_pipe   (out_pipe),
    .out_data   (out_data),
    .out_tid    (out_tid),
    .out_line   (out_line),
    .out_last   (out_last)
  );

endmodule
