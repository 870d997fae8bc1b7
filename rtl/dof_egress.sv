// ============================================================================
// dof_egress.sv
// Output FIFOs, round-robin merge and output register
// ============================================================================

module dof_egress import dof_pkg::*; (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,
  input  logic                                scan_en,
  input  logic [NUM_SLICES-1:0]               slice_valid,
  input  logic [NUM_SLICES*PIPE_BITS-1:0]     slice_pipe,
  input  logic [NUM_SLICES*OUT_DATA_BITS-1:0] slice_data,
  input  logic [NUM_SLICES*TID_BITS-1:0]      slice_tid,
  input  logic [NUM_SLICES-1:0]               slice_line,
  input  logic [NUM_SLICES-1:0]               slice_last,
  output logic [NUM_SLICES-1:0]               slice_credit,
  output logic                                m_axis_tvalid,
  input  logic                                m_axis_tready,
  output logic [63:0]                         m_axis_tdata,
  output logic [TID_BITS-1:0]                 m_axis_tid,
  output logic                                m_axis_tuser,
  output logic                                m_axis_tlast,
  output logic [NUM_PIPES-1:0]                pipe_release,
  output logic                                tid_release_valid,
  output logic [TID_BITS-1:0]                 tid_release_tid
);

  localparam int BEAT_BITS  = OUT_DATA_BITS + TID_BITS + 2;
  localparam int SLICE_BITS = $clog2(NUM_SLICES);

  function automatic logic [NUM_SLICES-1:0] lowest_one(input logic [NUM_SLICES-1:0] value);
    logic [NUM_SLICES-1:0] result;
    logic                  found;
    result = '0;
    found  = 1'b0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      result[i] = value[i] & !found;
      found     = found | value[i];
    end
    return result;
  endfunction

  logic [NUM_SLICES-1:0]           not_empty;
  logic [NUM_SLICES-1:0]           pop;
  logic [BEAT_BITS-1:0]            head [NUM_SLICES];
  logic [NUM_SLICES-1:0]           grant;
  logic [NUM_SLICES-1:0]           above_last;
  logic [NUM_SLICES-1:0]           masked;
  logic [SLICE_BITS-1:0]           last_slice;
  logic [BEAT_BITS-1:0]            selected;
  logic                            load;
  logic                            output_ready;
  logic [OUT_DATA_BITS-1:0]        beat_data;

  // ----------------------------------------------------------------------------
  // Slice FIFOs
  // ----------------------------------------------------------------------------

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice

    dof_fifo #(
      .WIDTH (BEAT_BITS),
      .DEPTH (EGRESS_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (slice_valid[s]),
      .write_data ({slice_last[s], slice_line[s], slice_tid[s*TID_BITS +: TID_BITS], slice_data[s*OUT_DATA_BITS +: OUT_DATA_BITS]}),
      .read       (pop[s]),
      .not_empty  (not_empty[s]),
      .read_data  (head[s])
    );

    // The pipeline is free as soon as its last beat is here.
    for (genvar p = 0; p < PIPES_PER_SLICE; p++) begin : g_release
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pipe_release[s*PIPES_PER_SLICE+p] <= 1'b0;
        end else begin
          pipe_release[s*PIPES_PER_SLICE+p] <= slice_valid[s] & slice_last[s] & (slice_pipe[s*PIPE_BITS +: PIPE_BITS] == PIPE_BITS'(p));
        end
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_credit <= '0;
    end else begin
      slice_credit <= pop;
    end
  end

  // ----------------------------------------------------------------------------
  // Round-robin select
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < NUM_SLICES; i++) begin
      above_last[i] = (SLICE_BITS'(i) > last_slice);
    end
  end

  assign masked = not_empty & above_last;
  assign grant  = (|masked) ? lowest_one(masked) : lowest_one(not_empty);

  always_comb begin
    selected = '0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      selected = selected | (head[i] & {BEAT_BITS{grant[i]}});
    end
  end

  // The output stage is a skid buffer, so m_axis_tready reaches no further
  // than its two registers and the FIFOs pop on its registered ready.
  assign load = (|not_empty) & output_ready;
  assign pop  = grant & {NUM_SLICES{load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= SLICE_BITS'(NUM_SLICES - 1);
    end else begin
      for (int i = 0; i < NUM_SLICES; i++) begin
        if (pop[i]) begin
          last_slice <= SLICE_BITS'(i);
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Output stage
  // ----------------------------------------------------------------------------

  dof_skid #(
    .WIDTH (BEAT_BITS)
  ) u_output_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (load),
    .in_ready  (output_ready),
    .in_data   (selected),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({m_axis_tlast, m_axis_tuser, m_axis_tid, beat_data})
  );

  assign m_axis_tdata = {2'b00, beat_data[2*OUT_PIXEL_BITS-1:OUT_PIXEL_BITS], 2'b00, beat_data[OUT_PIXEL_BITS-1:0]};

  // ----------------------------------------------------------------------------
  // Stripe release
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tid_release_valid <= 1'b0;
      tid_release_tid   <= '0;
    end else begin
      tid_release_valid <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      tid_release_tid   <= m_axis_tid;
    end
  end

endmodule
