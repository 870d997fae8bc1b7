// ============================================================================
// dof_ingress.sv
// Input stream, stripe table and dispatch to the slices
// ============================================================================

module dof_ingress import dof_pkg::*; (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               port_rst_n,
  input  logic                               scan_en,
  input  logic                               s_axis_tvalid,
  output logic                               s_axis_tready,
  // Bits 63:38 and 127:102 carry no pixel field and the line mark is not
  // checked, so parts of these two ports have no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                       s_axis_tdata,
  input  logic [2:0]                         s_axis_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TID_BITS-1:0]                s_axis_tid,
  input  logic                               s_axis_tlast,
  output logic [NUM_SLICES-1:0]              dispatch_valid,
  output logic [NUM_SLICES*PIPE_BITS-1:0]    dispatch_pipe,
  output logic [NUM_SLICES-1:0]              dispatch_cfg,
  output logic [NUM_SLICES-1:0]              dispatch_first,
  output logic [NUM_SLICES-1:0]              dispatch_last,
  output logic [NUM_SLICES*TID_BITS-1:0]     dispatch_tid,
  output logic [NUM_SLICES-1:0]              dispatch_set,
  output logic [NUM_SLICES*IN_DATA_BITS-1:0] dispatch_data,
  input  logic [NUM_PIPES-1:0]               credit_return,
  input  logic [NUM_PIPES-1:0]               pipe_release,
  input  logic                               tid_release_valid,
  input  logic [TID_BITS-1:0]                tid_release_tid
);

  localparam int P           = PIPES_PER_SLICE;
  localparam int ROWS        = NUM_SLICES / 2;
  localparam int TIDS        = 2 ** TID_BITS;
  localparam int CREDIT_BITS = $clog2(IN_FIFO_DEPTH + 1);

  // input beat: tid, first, cfg, last, data
  localparam int INPUT_BITS = TID_BITS + 3 + IN_DATA_BITS;

  // dispatch beat: pipeline, cfg, first, last, set, tid, data
  localparam int SEND_BITS = NUM_PIPES + 4 + TID_BITS + IN_DATA_BITS;

  typedef enum logic [1:0] {
    TID_FREE      = 2'd0,
    TID_OPEN      = 2'd1,
    TID_DRAINING  = 2'd2,
    TID_DISCARDED = 2'd3
  } tid_state_t;

  function automatic logic [NUM_PIPES-1:0] lowest_one(input logic [NUM_PIPES-1:0] value);
    logic [NUM_PIPES-1:0] result;
    logic                 found;
    result = '0;
    found  = 1'b0;
    for (int i = 0; i < NUM_PIPES; i++) begin
      result[i] = value[i] & !found;
      found     = found | value[i];
    end
    return result;
  endfunction

  function automatic logic [PIPE_ID_BITS-1:0] encode(input logic [NUM_PIPES-1:0] value);
    logic [PIPE_ID_BITS-1:0] result;
    result = '0;
    for (int i = 0; i < NUM_PIPES; i++) begin
      if (value[i]) begin
        result = result | PIPE_ID_BITS'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [NUM_PIPES-1:0] decode(input logic [PIPE_ID_BITS-1:0] value);
    logic [NUM_PIPES-1:0] result;
    for (int i = 0; i < NUM_PIPES; i++) begin
      result[i] = (value == PIPE_ID_BITS'(i));
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------------
  // Input skid buffer
  // ----------------------------------------------------------------------------

  logic                    started;
  logic                    look_valid;
  logic                    look_ready;
  logic [INPUT_BITS-1:0]   look_beat;
  logic [TID_BITS-1:0]     look_tid;
  logic [IN_DATA_BITS-1:0] input_data;

  // Lane 0 bits 27:0 double as the configuration address and data.
  assign input_data = {s_axis_tdata[64 +: PIXEL_BITS], s_axis_tdata[0 +: PIXEL_BITS]};

  // The input skid's registers take s_axis straight from the pins and are
  // not clock gated. A gated register there samples a testbench that drives
  // on the clock edge one beat late in Verilator.
  dof_skid #(
    .WIDTH (INPUT_BITS),
    .GATED (1'b0)
  ) u_input_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (started & port_rst_n),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tid, s_axis_tuser[0], s_axis_tuser[2], s_axis_tlast, input_data}),
    .out_valid (look_valid),
    .out_ready (look_ready),
    .out_data  (look_beat)
  );

  assign look_tid = look_beat[INPUT_BITS-1 -: TID_BITS];

  // ----------------------------------------------------------------------------
  // Stripe table
  // ----------------------------------------------------------------------------

  tid_state_t              tid_state [TIDS];
  logic [PIPE_ID_BITS-1:0] tid_pipe  [TIDS];

  logic [NUM_PIPES-1:0] pipe_held;
  logic [NUM_PIPES-1:0] pipe_draining;
  logic [NUM_PIPES-1:0] pipe_set;
  logic [NUM_PIPES-1:0] lowest_free;
  logic                 any_free;
  logic                 any_draining;
  logic                 other_set_busy;
  logic                 current_set;
  logic                 in_packet;

  logic [NUM_PIPES-1:0] release_q;
  logic                 tid_release_valid_q;
  logic [TID_BITS-1:0]  tid_release_tid_q;

  // decide stage
  logic                    decide_valid;
  logic                    decide_ready;
  logic                    decide_load;
  logic                    decide_advance;
  logic [INPUT_BITS-1:0]   decide_beat;
  tid_state_t              decide_state;
  logic [PIPE_ID_BITS-1:0] decide_pipe;
  logic                    decide_clk;

  logic [TID_BITS-1:0]     decide_tid;
  logic                    decide_first;
  logic                    decide_cfg;
  logic                    decide_last;
  logic [IN_DATA_BITS-1:0] decide_data;

  logic cfg_wait;
  logic start;
  logic assign_pipe;
  logic start_wait;
  logic discard;
  logic drain_wait;
  logic forward;
  logic send_in_ready;

  logic                    tid_write;
  tid_state_t              tid_write_state;
  logic [PIPE_ID_BITS-1:0] assigned_pipe;
  logic [NUM_PIPES-1:0]    take;
  logic [NUM_PIPES-1:0]    close;

  logic [NUM_PIPES-1:0] held_base;
  logic [NUM_PIPES-1:0] draining_base;
  logic [NUM_PIPES-1:0] first_free;
  logic [NUM_PIPES-1:0] second_free;
  logic                 take_any;
  logic                 close_any;
  logic [NUM_PIPES-1:0] held_next;
  logic [NUM_PIPES-1:0] draining_next;
  logic [NUM_PIPES-1:0] set_next;
  logic                 current_next;
  logic [1:0]           set_busy_next;

  tid_state_t              look_state;
  logic [PIPE_ID_BITS-1:0] look_pipe;

  // Release events come from the far edge of the die and take one more
  // register here before they touch the table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q           <= '0;
      tid_release_valid_q <= 1'b0;
      tid_release_tid_q   <= '0;
    end else begin
      release_q           <= pipe_release;
      tid_release_valid_q <= tid_release_valid;
      tid_release_tid_q   <= tid_release_tid;
    end
  end

  // TID entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < TIDS; i++) begin
      if (!rst_n) begin
        tid_state[i] <= TID_FREE;
        tid_pipe[i]  <= '0;
      end else if (tid_write & (decide_tid == TID_BITS'(i))) begin
        tid_state[i] <= tid_write_state;
        tid_pipe[i]  <= assigned_pipe;
      end else if (tid_release_valid_q & (tid_release_tid_q == TID_BITS'(i)) & (tid_state[i] == TID_DRAINING)) begin
        tid_state[i] <= TID_FREE;
      end
    end
  end

  // lookup with bypass of this cycle's writes
  always_comb begin
    look_state = tid_state[look_tid];
    look_pipe  = tid_pipe[look_tid];
    if (tid_release_valid_q & (tid_release_tid_q == look_tid) & (look_state == TID_DRAINING)) begin
      look_state = TID_FREE;
    end
    if (tid_write & (decide_tid == look_tid)) begin
      look_state = tid_write_state;
      look_pipe  = assigned_pipe;
    end
  end

  // Pipeline entries. The next lowest free pipeline is found from this
  // cycle's releases alone, ahead of the decision, and a take only picks
  // between the first and the second free pipeline.
  assign held_base     = pipe_held & ~release_q;
  assign draining_base = pipe_draining & ~release_q;
  assign first_free    = lowest_one(~held_base);
  assign second_free   = lowest_one(~held_base & ~first_free);
  assign take_any      = decide_advance & assign_pipe;
  assign close_any     = decide_advance & !decide_cfg & decide_last & (decide_state == TID_OPEN);

  assign held_next     = held_base | take;
  assign draining_next = draining_base | close | (take & {NUM_PIPES{decide_last}});
  assign set_next      = (pipe_set & ~take) | (take & {NUM_PIPES{current_set}});
  assign current_next  = current_set ^ (decide_advance & decide_cfg & decide_last);

  // A packet waits only for draining stripes of the set it writes. An open
  // stripe there is a sender error, and waiting for it would hang the input.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_busy_next[s] = |((draining_base | close) & ((s == 0) ? ~pipe_set : pipe_set))
                       | (take_any & decide_last & (current_set == 1'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_held      <= '0;
      pipe_draining  <= '0;
      pipe_set       <= '0;
      lowest_free    <= NUM_PIPES'(1);
      any_free       <= 1'b1;
      any_draining   <= 1'b0;
      other_set_busy <= 1'b0;
    end else begin
      pipe_held      <= held_next;
      pipe_draining  <= draining_next;
      pipe_set       <= set_next;
      lowest_free    <= (take_any & (first_free == lowest_free)) ? second_free : first_free;
      any_free       <= take_any ? |(~held_base & ~lowest_free) : |(~held_base);
      any_draining   <= |(held_base & draining_base) | close_any | (take_any & decide_last);
      other_set_busy <= set_busy_next[!current_next];
    end
  end

  // ----------------------------------------------------------------------------
  // Decide stage
  // ----------------------------------------------------------------------------

  assign decide_ready = !decide_valid | decide_advance;
  assign look_ready   = decide_ready;
  assign decide_load  = look_valid & decide_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_state <= TID_FREE;
      decide_pipe  <= '0;
    end else if (decide_ready) begin
      decide_valid <= look_valid;
      decide_state <= look_state;
      decide_pipe  <= look_pipe;
    end else if (tid_release_valid_q & (tid_release_tid_q == decide_tid) & (decide_state == TID_DRAINING)) begin
      decide_state <= TID_FREE;
    end
  end

  dof_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    if (!rst_n) begin
      decide_beat <= '0;
    end else begin
      decide_beat <= look_beat;
    end
  end

  assign {decide_tid, decide_first, decide_cfg, decide_last, decide_data} = decide_beat;

  // outcome of the beat
  assign cfg_wait    = decide_cfg & !in_packet & other_set_busy;
  assign start       = !decide_cfg & decide_first & (decide_state == TID_FREE);
  assign assign_pipe = start & any_free;
  assign start_wait  = start & !any_free & any_draining;
  assign discard     = start & !any_free & !any_draining;
  assign drain_wait  = !decide_cfg & decide_first & (decide_state == TID_DRAINING);
  assign forward     = decide_cfg | assign_pipe | (!decide_cfg & (decide_state == TID_OPEN));

  assign decide_advance = decide_valid & !(cfg_wait | start_wait | drain_wait) & (!forward | send_in_ready);

  // table updates
  assign assigned_pipe = assign_pipe ? encode(lowest_free) : decide_pipe;
  assign take          = take_any ? lowest_free : '0;
  assign close         = close_any ? decode(decide_pipe) : '0;

  always_comb begin
    tid_write       = 1'b0;
    tid_write_state = decide_state;
    if (decide_advance & !decide_cfg) begin
      if (assign_pipe) begin
        tid_write       = 1'b1;
        tid_write_state = decide_last ? TID_DRAINING : TID_OPEN;
      end else if (discard) begin
        tid_write       = !decide_last;
        tid_write_state = TID_DISCARDED;
      end else if (decide_last & (decide_state == TID_OPEN)) begin
        tid_write       = 1'b1;
        tid_write_state = TID_DRAINING;
      end else if (decide_last & (decide_state == TID_DISCARDED)) begin
        tid_write       = 1'b1;
        tid_write_state = TID_FREE;
      end
    end
  end

  // Packets write the set that is not current and switch at their last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_set <= 1'b0;
      in_packet   <= 1'b0;
    end else if (decide_advance & decide_cfg) begin
      in_packet <= !decide_last;
      if (decide_last) begin
        current_set <= !current_set;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Send stage and credits
  // ----------------------------------------------------------------------------

  logic [NUM_PIPES-1:0]    send_target;
  logic                    send_valid;
  logic                    send_fire;
  logic [SEND_BITS-1:0]    send_beat;
  logic [NUM_PIPES-1:0]    send_pipe;
  logic                    send_cfg;
  logic                    send_first;
  logic                    send_last;
  logic                    send_set;
  logic [TID_BITS-1:0]     send_tid;
  logic [IN_DATA_BITS-1:0] send_data;

  logic [CREDIT_BITS-1:0] credit_count [NUM_PIPES];
  logic [NUM_PIPES-1:0]   has_credit;
  logic [NUM_PIPES-1:0]   credit_full;
  logic [NUM_PIPES-1:0]   credit_in;

  assign send_target = assign_pipe ? lowest_free : (decide_cfg ? '0 : decode(decide_pipe));

  dof_skid #(
    .WIDTH (SEND_BITS)
  ) u_send_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (decide_valid & !(cfg_wait | start_wait | drain_wait) & forward),
    .in_ready  (send_in_ready),
    .in_data   ({send_target, decide_cfg, assign_pipe, decide_last, decide_cfg ? !current_set : current_set, decide_tid, decide_data}),
    .out_valid (send_valid),
    .out_ready (send_fire),
    .out_data  (send_beat)
  );

  assign {send_pipe, send_cfg, send_first, send_last, send_set, send_tid, send_data} = send_beat;

  // A configuration beat carries no pipeline and needs no credit.
  assign send_fire = send_valid & (send_cfg | |(send_pipe & has_credit));

  // Credits of row r come back through r+1 registers.
  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_credit
    localparam int ROW = p / (2 * P);

    logic [ROW:0] chain;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain <= '0;
      end else begin
        chain[ROW] <= credit_return[p];
        for (int k = 0; k < ROW; k++) begin
          chain[k] <= chain[k+1];
        end
      end
    end

    assign credit_in[p] = chain[0];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PIPES; p++) begin
      if (!rst_n) begin
        credit_count[p] <= '0;
        has_credit[p]   <= 1'b0;
        credit_full[p]  <= 1'b0;
      end else begin
        case ({credit_in[p], send_fire & send_pipe[p]})
          2'b10: begin
            credit_count[p] <= credit_count[p] + 1'b1;
            has_credit[p]   <= 1'b1;
            credit_full[p]  <= (credit_count[p] == CREDIT_BITS'(IN_FIFO_DEPTH - 1));
          end
          2'b01: begin
            credit_count[p] <= credit_count[p] - 1'b1;
            has_credit[p]   <= (credit_count[p] != CREDIT_BITS'(1));
            credit_full[p]  <= 1'b0;
          end
          default: begin
            credit_count[p] <= credit_count[p];
            has_credit[p]   <= has_credit[p];
            credit_full[p]  <= credit_full[p];
          end
        endcase
      end
    end
  end

  // The input opens once every slice is out of reset and holds its credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (&credit_full) begin
      started <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Dispatch rows
  // ----------------------------------------------------------------------------

  logic [NUM_SLICES-1:0]   row_valid [ROWS];
  logic [PIPE_BITS-1:0]    row_pipe  [ROWS];
  logic                    row_cfg   [ROWS];
  logic                    row_first [ROWS];
  logic                    row_last  [ROWS];
  logic                    row_set   [ROWS];
  logic [TID_BITS-1:0]     row_tid   [ROWS];
  logic [IN_DATA_BITS-1:0] row_data  [ROWS];

  logic [NUM_SLICES-1:0] send_slice;
  logic [PIPE_BITS-1:0]  send_local;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_send_slice
    assign send_slice[s] = send_fire & (send_cfg | |send_pipe[s*P +: P]);
  end

  if (P == 1) begin : g_local_single
    assign send_local = '0;
  end else begin : g_local_pair
    always_comb begin
      send_local = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        send_local = send_local | send_pipe[s*P+1];
      end
    end
  end

  // Row 0 takes the beat straight from the send stage, and each further row
  // one register later, so no wire spans more than one slice row a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        row_valid[r] <= '0;
      end
    end else begin
      row_valid[0] <= send_slice;
      for (int r = 1; r < ROWS; r++) begin
        row_valid[r] <= row_valid[r-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    row_pipe[0]  <= send_local;
    row_cfg[0]   <= send_cfg;
    row_first[0] <= send_first;
    row_last[0]  <= send_last;
    row_set[0]   <= send_set;
    row_tid[0]   <= send_tid;
    row_data[0]  <= send_data;
    for (int r = 1; r < ROWS; r++) begin
      row_pipe[r]  <= row_pipe[r-1];
      row_cfg[r]   <= row_cfg[r-1];
      row_first[r] <= row_first[r-1];
      row_last[r]  <= row_last[r-1];
      row_set[r]   <= row_set[r-1];
      row_tid[r]   <= row_tid[r-1];
      row_data[r]  <= row_data[r-1];
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_dispatch
    localparam int ROW = s / 2;

    assign dispatch_valid[s]                            = row_valid[ROW][s];
    assign dispatch_pipe[s*PIPE_BITS +: PIPE_BITS]       = row_pipe[ROW];
    assign dispatch_cfg[s]                              = row_cfg[ROW];
    assign dispatch_first[s]                            = row_first[ROW];
    assign dispatch_last[s]                             = row_last[ROW];
    assign dispatch_set[s]                              = row_set[ROW];
    assign dispatch_tid[s*TID_BITS +: TID_BITS]         = row_tid[ROW];
    assign dispatch_data[s*IN_DATA_BITS +: IN_DATA_BITS] = row_data[ROW];
  end

endmodule
