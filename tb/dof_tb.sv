// ============================================================================
// dof_tb.sv
// Self-checking testbench of dof_top
// ============================================================================

`timescale 1ns / 1ps

module dof_tb;

  import dof_pkg::*;

  // ==========================================================================
  // Vector format
  // ==========================================================================

  localparam int STIMULUS_WORDS  = 16384;
  localparam int EXPECTED_WORDS  = 32768;

  localparam logic [3:0] OP_BEAT   = 4'd0;
  localparam logic [3:0] OP_IDLE   = 4'd1;
  localparam logic [3:0] OP_RESET  = 4'd2;
  localparam logic [3:0] OP_READY  = 4'd3;
  localparam logic [3:0] OP_STALL  = 4'd4;
  localparam logic [3:0] OP_WAIT   = 4'd5;
  localparam logic [3:0] OP_SWEEP  = 4'd6;
  localparam logic [3:0] OP_PACE   = 4'd7;
  localparam logic [3:0] OP_TURNS  = 4'd8;
  localparam logic [3:0] OP_END    = 4'd15;

  localparam logic [3:0] READY_ALWAYS = 4'd0;
  localparam logic [3:0] READY_RANDOM = 4'd1;
  localparam logic [3:0] READY_BURSTS = 4'd2;
  localparam logic [3:0] READY_HOLD   = 4'd3;

  localparam logic [3:0] KIND_BEAT  = 4'd0;
  localparam logic [3:0] KIND_EPOCH = 4'd1;
  localparam logic [3:0] KIND_LOOSE = 4'd2;
  localparam logic [3:0] KIND_END   = 4'd15;

  localparam int RESET_CYCLES    = 8;
  localparam int RESET_DELAY     = 3;
  localparam int RESET_RELEASE   = 18;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int STALL_CYCLES    = 20000;
  localparam int FLUSH_CYCLES    = 150;
  localparam int MAX_ERRORS      = 10;
  localparam int SWEEP_LEAD      = 12 * BEATS_PER_LINE;

  // The workload sends whole one-row stripes, one open at a time. Its window
  // runs from the first beat of the second round of stripes to the first of
  // the third, so it holds a round in which every pipeline is busy and each
  // first beat waits for a pipeline to be freed.
  localparam int WINDOW_OPEN_STRIPE  = NUM_PIPES + 1;
  localparam int WINDOW_CLOSE_STRIPE = 2 * NUM_PIPES + 1;

  // The specification's limit is 25 cycles per input pixel in each pipeline,
  // 681 Mpix/s for twelve pipelines at 0.704 ns. It is scaled by the pipeline
  // count and by 0.704 / period_ns, so it holds in cycles at any period.
  localparam real RATE_LIMIT_MPIX = 681.0;
  localparam real RATE_PERIOD_NS  = 0.704;
  localparam int  RATE_PIPES      = 12;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                  clk           = 1'b0;
  logic                  rst_n         = 1'b0;
  logic                  s_axis_tvalid = 1'b0;
  logic                  s_axis_tready;
  logic [127:0]          s_axis_tdata  = '0;
  logic [2:0]            s_axis_tuser  = '0;
  logic [TID_BITS-1:0]   s_axis_tid    = '0;
  logic                  s_axis_tlast  = 1'b0;
  logic                  m_axis_tvalid;
  logic                  m_axis_tready = 1'b0;
  logic [63:0]           m_axis_tdata;
  logic [TID_BITS-1:0]   m_axis_tid;
  logic                  m_axis_tuser;
  logic                  m_axis_tlast;
  logic                  scan_en       = 1'b0;
  logic                  scan_mode     = 1'b0;
  logic [27:0]           scan_in       = '0;
  logic [27:0]           scan_out;

  dof_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock and run options
  // ==========================================================================

  real   period_ns = 1.0;
  string test_name = "workload";
  string case_name = "";
  string case_dir  = "tests/cases";
  int    seed      = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  logic [91:0] stimulus [0:STIMULUS_WORDS-1];
  logic [71:0] expected [0:EXPECTED_WORDS-1];

  // expected beats of the current epoch, one linked list for each TID
  int head      [64];
  int tail      [64];
  int pending   [64];
  int position  [64];
  int taken     [64];
  int next_beat [0:EXPECTED_WORDS-1];
  int expected_pointer = 0;
  int outstanding      = 0;
  int received         = 0;
  int received_total   = 0;
  int unchecked_total  = 0;
  int stripes_begun    = 0;

  int unsigned cycle         = 0;
  int unsigned last_progress = 0;
  int          errors        = 0;
  bit          input_fire    = 1'b0;
  bit          first_after_reset = 1'b0;

  // reset window, counted in rising edges from the fall of rst_n
  int  reset_fall_cycle = 0;
  int  reset_length     = RESET_CYCLES;
  bit  reset_window     = 1'b1;
  bit  initial_reset    = 1'b1;
  bit  fresh_epoch      = 1'b1;

  // output hold check
  bit          hold_pending = 1'b0;
  logic [71:0] hold_beat    = '0;

  // input pace: the next pace_beats data beats within pace_cycles
  int          pace_beats     = 0;
  int          pace_cycles    = 0;
  int unsigned pace_start     = 0;
  bit          pace_running   = 1'b0;
  int          pace_runs      = 0;
  int          pace_slowest   = 0;

  // output turns: beats of two TIDs alternate once the first turn_skip have left
  int          turn_tid [2];
  int          turn_skip      = 0;
  int          turn_count     = 0;
  int          turn_seen      = 0;
  int          turn_last      = -1;

  // workload window
  bit          window_open    = 1'b0;
  bit          window_closed  = 1'b0;
  int unsigned window_start   = 0;
  int unsigned window_end     = 0;
  int unsigned window_beats   = 0;

  // port behaviour
  int unsigned random_state      = 32'h1234_5678;
  int unsigned stall_probability = 0;
  logic [3:0]  ready_mode        = READY_ALWAYS;
  int unsigned ready_probability = 0;
  int unsigned ready_low_min     = 0;
  int unsigned ready_low_max     = 0;
  int unsigned ready_high_min    = 0;
  int unsigned ready_high_max    = 0;
  int unsigned ready_count       = 0;
  bit          ready_level       = 1'b1;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit draw(int unsigned probability);
    return (next_random() & 32'hff) < probability;
  endfunction

  function automatic int unsigned between(int unsigned low, int unsigned high);
    if (high <= low) return low;
    return low + next_random() % (high - low + 1);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", case_name, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", case_name, errors);
      $finish;
    end
  endfunction

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string pixel_text(logic [29:0] pixel);
    return $sformatf("(%0d %0d %0d)", pixel[9:0], pixel[19:10], pixel[29:20]);
  endfunction

  // load the next epoch's expected beats
  function automatic void load_epoch();
    for (int tid = 0; tid < 64; tid++) begin
      head[tid]     = -1;
      tail[tid]     = -1;
      pending[tid]  = 0;
      position[tid] = 0;
      taken[tid]    = 0;
    end
    outstanding = 0;
    received    = 0;
    while (expected_pointer < EXPECTED_WORDS
           && (expected[expected_pointer][71:68] == KIND_BEAT
               || expected[expected_pointer][71:68] == KIND_LOOSE)) begin
      int tid;
      tid = int'(expected[expected_pointer][67:62]);
      next_beat[expected_pointer] = -1;
      if (tail[tid] < 0) head[tid] = expected_pointer;
      else next_beat[tail[tid]] = expected_pointer;
      tail[tid] = expected_pointer;
      pending[tid]++;
      outstanding++;
      expected_pointer++;
    end
    if (expected_pointer < EXPECTED_WORDS && expected[expected_pointer][71:68] == KIND_EPOCH)
      expected_pointer++;
  endfunction

  // ==========================================================================
  // Output checker and reset checks
  // ==========================================================================

  always @(posedge clk) begin
    int since_fall;
    cycle++;
    input_fire = s_axis_tvalid && s_axis_tready;
    since_fall = int'(cycle) - reset_fall_cycle;

    // reset window
    if (reset_window) begin
      if (since_fall == RESET_DELAY + 1) begin
        if (!initial_reset)
          $display("dof_tb: reset at cycle %0d, %0d beats left and %0d still expected",
                   reset_fall_cycle, received, outstanding);
        load_epoch();
        fresh_epoch  = 1'b1;
        hold_pending = 1'b0;
      end
      if (since_fall > RESET_DELAY && since_fall <= reset_length + RESET_RELEASE && s_axis_tready)
        fail($sformatf("s_axis_tready high %0d cycles after rst_n fell", since_fall));
      if (since_fall > reset_length + RESET_RELEASE)
        reset_window = 1'b0;
    end
    if (since_fall > RESET_DELAY && fresh_epoch && m_axis_tvalid)
      fail("m_axis_tvalid high after a reset before any new input");
    if (fresh_epoch && input_fire && !s_axis_tuser[2])
      fresh_epoch = 1'b0;

    // output beat held until taken
    if (hold_pending && !(reset_window && since_fall >= 1)) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if ({m_axis_tid, m_axis_tuser, m_axis_tlast, m_axis_tdata} != hold_beat)
        fail("output beat changed before it was taken");
    end
    hold_pending = m_axis_tvalid && !m_axis_tready;
    hold_beat    = {m_axis_tid, m_axis_tuser, m_axis_tlast, m_axis_tdata};

    // output beat against the model
    if (m_axis_tvalid && m_axis_tready && !(initial_reset && since_fall <= RESET_DELAY)) begin
      int tid;
      tid = int'(m_axis_tid);
      last_progress = cycle;
      if (pending[tid] == 0) begin
        fail($sformatf("extra beat on TID %0d: data %h tuser %0d tlast %0d",
                       tid, m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end else begin
        logic [71:0] entry;
        logic [63:0] data;
        int          row;
        int          column;
        entry  = expected[head[tid]];
        data   = {2'b00, entry[59:30], 2'b00, entry[29:0]};
        row    = position[tid] / OUT_BEATS;
        column = HALO_COLS + 2 * (position[tid] % OUT_BEATS);
        // a stripe whose set was rewritten while it was open has undefined pixels
        if (entry[71:68] == KIND_LOOSE) begin
          data = m_axis_tdata;
          unchecked_total++;
        end
        if (m_axis_tdata != data || m_axis_tuser != entry[61] || m_axis_tlast != entry[60])
          fail($sformatf("TID %0d row %0d column %0d: got %s %s tuser %0d tlast %0d, expected %s %s tuser %0d tlast %0d",
                         tid, row, column,
                         pixel_text(m_axis_tdata[29:0]), pixel_text(m_axis_tdata[61:32]),
                         m_axis_tuser, m_axis_tlast,
                         pixel_text(entry[29:0]), pixel_text(entry[59:30]), entry[61], entry[60]));
        if (m_axis_tdata[31:30] != 2'b00 || m_axis_tdata[63:62] != 2'b00)
          fail($sformatf("TID %0d row %0d: unused output bits set", tid, row));
        head[tid] = next_beat[head[tid]];
        pending[tid]--;
        outstanding--;
        received++;
        received_total++;
        position[tid] = entry[60] ? 0 : position[tid] + 1;
        taken[tid]++;
      end

      // turns of two TIDs
      if (turn_count > 0 && (tid == turn_tid[0] || tid == turn_tid[1])) begin
        turn_seen++;
        if (turn_seen > turn_skip + 1 && tid == turn_last)
          fail($sformatf("output beat %0d of TIDs %0d and %0d: TID %0d sent twice in a row",
                         turn_seen, turn_tid[0], turn_tid[1], tid));
        turn_last = tid;
        if (turn_seen == turn_skip + turn_count) turn_count = 0;
      end
    end

    // input pace
    if (input_fire && !s_axis_tuser[2] && pace_beats > 0) begin
      if (!pace_running) begin
        pace_running = 1'b1;
        pace_start   = cycle;
      end
      pace_beats--;
      if (pace_beats == 0) begin
        pace_running = 1'b0;
        pace_runs++;
        if (int'(cycle - pace_start) > pace_slowest) pace_slowest = int'(cycle - pace_start);
        if (int'(cycle - pace_start) > pace_cycles)
          fail($sformatf("input beats took %0d cycles, at most %0d allowed",
                         cycle - pace_start, pace_cycles));
      end
    end

    // workload window, counted in first beats of stripes
    if (input_fire) last_progress = cycle;
    if (input_fire && !s_axis_tuser[2] && s_axis_tuser[0]) begin
      stripes_begun++;
      if (stripes_begun == WINDOW_OPEN_STRIPE && !window_closed) begin
        window_open  = 1'b1;
        window_start = cycle;
      end
      if (stripes_begun == WINDOW_CLOSE_STRIPE && window_open) begin
        window_open   = 1'b0;
        window_closed = 1'b1;
        window_end    = cycle;
      end
    end
    if (window_open && input_fire && !s_axis_tuser[2])
      window_beats++;

    // watchdog
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d cycles, %0d beats still expected", cycle, outstanding));
      $finish;
    end
    if (cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d beats still expected",
                     STALL_CYCLES, outstanding));
      $finish;
    end
  end

  // ==========================================================================
  // Output ready
  // ==========================================================================

  always @(negedge clk) begin
    if (initial_reset && int'(cycle) <= RESET_DELAY) begin
      m_axis_tready = 1'b0;
    end else begin
      case (ready_mode)
        READY_RANDOM: m_axis_tready = !draw(ready_probability);
        READY_BURSTS: begin
          if (ready_count == 0) begin
            ready_level = !ready_level;
            ready_count = ready_level ? between(ready_high_min, ready_high_max)
                                      : between(ready_low_min, ready_low_max);
          end else begin
            ready_count--;
          end
          m_axis_tready = ready_level;
        end
        READY_HOLD: begin
          if (ready_count == 0) ready_mode = READY_ALWAYS;
          else ready_count--;
          m_axis_tready = 1'b0;
        end
        default: m_axis_tready = 1'b1;
      endcase
    end
  end

  // ==========================================================================
  // Input driver
  // ==========================================================================

  task automatic idle_inputs();
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = {next_random(), next_random(), next_random(), next_random()};
    s_axis_tuser  = 3'(next_random());
    s_axis_tid    = TID_BITS'(next_random());
    s_axis_tlast  = 1'(next_random());
  endtask

  task automatic send_beat(logic [91:0] word);
    logic [127:0] noise;
    bit           at_once;
    at_once = first_after_reset;
    first_after_reset = 1'b0;
    if (!at_once) begin
      while (draw(stall_probability)) begin
        idle_inputs();
        @(negedge clk);
      end
    end
    noise = {next_random(), next_random(), next_random(), next_random()};
    s_axis_tdata  = {noise[127:102], word[75:38], noise[63:38], word[37:0]};
    s_axis_tuser  = word[87:85];
    s_axis_tlast  = word[84];
    s_axis_tid    = word[83:78];
    s_axis_tvalid = 1'b1;
    @(negedge clk);
    if (at_once && !input_fire)
      fail("first beat after s_axis_tready rose was not taken at once");
    while (!input_fire) @(negedge clk);
    idle_inputs();
  endtask

  // Stripes are sent one beat per turn, with pixels drawn from a seeded
  // xorshift. With the ramp flag, the depth instead steps by one a column and
  // by 106 a row, so any three rows of output hold all 256 depth codes, and
  // the stripes of a sweep start their ramps a given step apart. With the
  // mark flag, bits 15:12 of lane 0 are ones, the field that a slice
  // takes as a radius value when it loads a configuration word. A late
  // start holds the last stripe back by that many turns, for a pipeline
  // that is still busy, and then sends its first SWEEP_LEAD beats alone.
  task automatic send_sweep(logic [75:0] payload, int late);
    int unsigned count;
    int unsigned height;
    int unsigned first_tid;
    int unsigned offset;
    int unsigned state;
    bit          ramp;
    bit          mark;
    int unsigned step;
    int unsigned draws [3];
    int unsigned depth;
    int          lead;
    logic [91:0] word;
    count     = int'(payload[7:0]);
    height    = int'(payload[15:8]);
    first_tid = int'(payload[21:16]);
    offset    = int'(payload[31:24]);
    state     = int'(payload[63:32]);
    ramp      = payload[64];
    mark      = payload[65];
    step      = payload[74:66] == 0 ? 37 : int'(payload[74:66]);
    lead = late > 0 ? SWEEP_LEAD : 0;
    for (int turn = 0; turn < int'(height * BEATS_PER_LINE) + (late > lead ? late : lead); turn++) begin
      for (int stripe = 0; stripe < count; stripe++) begin
        int beat;
        if (late > 0 && stripe == count - 1) beat = turn - late;
        else if (turn < late) beat = turn;
        else if (turn < late + lead) beat = -1;
        else beat = turn - lead;
        if (beat < 0 || beat >= int'(height * BEATS_PER_LINE)) continue;
        for (int draw_index = 0; draw_index < 3; draw_index++) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          draws[draw_index] = state;
        end
        word = '0;
        word[87:85] = {1'b0, beat % BEATS_PER_LINE == 0, beat == 0};
        word[84]    = (beat == height * BEATS_PER_LINE - 1);
        word[83:78] = TID_BITS'(first_tid + stripe);
        word[75:38] = {draws[2][11:6], draws[1]};
        word[37:0]  = {draws[2][5:0], draws[0]};
        if (ramp) begin
          depth = offset + step * stripe + OUT_COLS * (beat / BEATS_PER_LINE)
                  + 2 * (beat % BEATS_PER_LINE);
          word[37:30] = 8'(depth);
          word[75:68] = 8'(depth + 1);
        end
        if (mark) word[15:12] = 4'hf;
        send_beat(word);
      end
    end
  endtask

  task automatic apply_reset(int length, int phase);
    idle_inputs();
    #(period_ns * phase / 256.0);
    rst_n            = 1'b0;
    reset_fall_cycle = int'(cycle);
    reset_length     = length;
    reset_window     = 1'b1;
    #(period_ns * length);
    rst_n = 1'b1;
    @(negedge clk);
    wait_ready();
  endtask

  // hold the input until a run of TIDs has given some output, then a few cycles
  task automatic wait_output(logic [75:0] payload);
    int total;
    first_after_reset = 1'b0;
    forever begin
      total = 0;
      for (int index = 0; index < int'(payload[45:40]); index++)
        total += taken[(int'(payload[37:32]) + index) % 64];
      if (total >= int'(payload[15:0])) break;
      @(negedge clk);
    end
    repeat (int'(payload[31:16])) @(negedge clk);
  endtask

  task automatic wait_ready();
    while (!s_axis_tready) @(negedge clk);
    first_after_reset = 1'b1;
  endtask

  task automatic set_ready(logic [75:0] payload);
    ready_mode        = payload[3:0];
    ready_low_min     = int'(payload[19:4]);
    ready_low_max     = int'(payload[35:20]);
    ready_high_min    = int'(payload[51:36]);
    ready_high_max    = int'(payload[67:52]);
    ready_probability = int'(payload[75:68]);
    ready_count       = (payload[3:0] == READY_HOLD) ? ready_low_min : 0;
    ready_level       = 1'b1;
  endtask

  initial begin : driver
    int    index;
    int    length;
    string stimulus_file;
    string expected_file;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);

    // vectors that depend on the pipeline count come in two versions
    case (test_name)
      "random":                        case_name = $sformatf("random_s%0d_p%0d", seed, PIPES_PER_SLICE);
      "workload", "handover", "errors", "tables", "reset", "heights":
        case_name = $sformatf("%s_p%0d", test_name, PIPES_PER_SLICE);
      "config":
        case_name = test_name;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
        disable driver;
      end
    endcase
    for (int word = 0; word < STIMULUS_WORDS; word++) stimulus[word] = {OP_END, 88'd0};
    for (int word = 0; word < EXPECTED_WORDS; word++) expected[word] = {KIND_END, 68'd0};
    // a missing file would leave an empty case that passes
    stimulus_file = $sformatf("%s/%s.in.hex", case_dir, case_name);
    expected_file = $sformatf("%s/%s.out.hex", case_dir, case_name);
    if (!file_present(stimulus_file) || !file_present(expected_file)) begin
      $display("BENCH FAIL %s: no vector files %s and %s", case_name, stimulus_file, expected_file);
      $finish;
      disable driver;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    for (int tid = 0; tid < 64; tid++) pending[tid] = 0;
    $display("dof_tb: case %s, period %0.3f ns, %0d pipelines", case_name, period_ns, NUM_PIPES);

    // initial reset, from whatever state the design starts in
    index = 0;
    length = RESET_CYCLES;
    if (stimulus[0][91:88] == OP_RESET) begin
      length = int'(stimulus[0][15:0]);
      index = 1;
    end
    reset_length = length;
    idle_inputs();
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    initial_reset = 1'b0;

    // stimulus
    while (index < STIMULUS_WORDS && stimulus[index][91:88] != OP_END) begin
      logic [91:0] word;
      word = stimulus[index];
      index++;
      case (word[91:88])
        OP_BEAT:  send_beat(word);
        OP_IDLE: begin
          first_after_reset = 1'b0;
          repeat (int'(word[31:0])) @(negedge clk);
        end
        OP_RESET: apply_reset(int'(word[15:0]), int'(word[23:16]));
        OP_READY: set_ready(word[75:0]);
        OP_STALL: stall_probability = int'(word[7:0]);
        OP_WAIT:  wait_output(word[75:0]);
        OP_SWEEP: send_sweep(word[75:0], int'(word[87:76]));
        OP_PACE: begin
          pace_beats  = int'(word[15:0]);
          pace_cycles = int'(word[31:16]);
        end
        OP_TURNS: begin
          turn_tid[0] = int'(word[5:0]);
          turn_tid[1] = int'(word[13:8]);
          turn_skip   = int'(word[23:16]);
          turn_count  = int'(word[31:24]);
          turn_seen   = 0;
          turn_last   = -1;
        end
        default: fail($sformatf("bad stimulus word %0d", index - 1));
      endcase
    end

    // drain, then nothing more may leave
    while (outstanding > 0) @(negedge clk);
    ready_mode = READY_ALWAYS;
    repeat (FLUSH_CYCLES) @(negedge clk);
    if (m_axis_tvalid) fail("output still valid after the last expected beat");
    if (expected_pointer < EXPECTED_WORDS && expected[expected_pointer][71:68] != KIND_END)
      fail("expected beats of a later epoch were never loaded");
    if (pace_beats > 0)
      fail($sformatf("%0d paced input beats were never sent", pace_beats));
    if (turn_count > 0)
      fail($sformatf("%0d of %0d output turns of TIDs %0d and %0d were never seen",
                     turn_skip + turn_count - turn_seen, turn_count, turn_tid[0], turn_tid[1]));

    if (test_name == "workload") begin
      if (!window_closed)
        fail($sformatf("no workload window: %0d stripes begun, %0d needed",
                       stripes_begun, WINDOW_CLOSE_STRIPE));
      else begin
        real rate;
        real limit;
        rate  = 2.0 * window_beats * 1000.0 / ((window_end - window_start) * period_ns);
        limit = RATE_LIMIT_MPIX * (real'(NUM_PIPES) / RATE_PIPES) * (RATE_PERIOD_NS / period_ns);
        $display("dof_tb: window from cycle %0d to %0d, %0d beats taken", window_start,
                 window_end, window_beats);
        $display("FIGURE mpix_per_s %0.1f", rate);
        if (rate < limit)
          fail($sformatf("rate %0.1f Mpix/s is below the limit of %0.1f Mpix/s", rate, limit));
      end
    end
    if (pace_runs > 0)
      $display("dof_tb: %0d paced runs of input beats, the slowest in %0d cycles", pace_runs,
               pace_slowest);
    $display("dof_tb: %0d output beats checked in %0d cycles, %0d of them without pixel values",
             received_total, cycle, unchecked_total);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", case_name, errors);
    $finish;
  end

endmodule
