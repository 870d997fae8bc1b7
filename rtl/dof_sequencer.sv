// ============================================================================
// dof_sequencer.sv
// Centre reads, kernel walk and corner addresses
// ============================================================================

module dof_sequencer import dof_pkg::*; #(
  parameter int RESERVE_LIMIT = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        row_done,
  input  logic [6:0]  builder_column,
  input  logic        zero_row,
  input  logic        finished,
  input  logic        write_go,
  output logic [6:0]  done_x,
  output logic [4:0]  done_lead,
  input  logic        centre_valid,
  input  logic [7:0]  centre_depth,
  input  logic [3:0]  table_radius,
  output logic [3:0]  table_kernel_radius,
  output logic [3:0]  table_kernel_index,
  input  logic [15:0] table_kernel_entry,
  input  logic [7:0]  table_threshold,
  input  logic        beat_pop,
  output logic        read_go,
  output logic [3:0]  read_enable,
  output logic [3:0]  read_zero,
  output logic [7:0]  read_macro,
  output logic [31:0] read_address,
  output logic [1:0]  read_kind,
  output logic        read_pixel_last,
  output logic        read_first_in_row,
  output logic        read_stripe_last,
  output logic        read_negate,
  output logic [8:0]  read_limit,
  output logic [4:0]  read_width,
  output logic [4:0]  read_height
);

  localparam int PIXEL_DEPTH = 4;
  localparam int ENTRY_DEPTH = 4;
  localparam int FIRST_X  = HALO_COLS;
  localparam int LAST_X   = HALO_COLS + OUT_COLS - 1;

  localparam logic [1:0] KIND_CENTRE = 2'd0;
  localparam logic [1:0] KIND_BOX    = 2'd1;
  localparam logic [1:0] KIND_OUTER  = 2'd2;
  localparam logic [1:0] KIND_INNER  = 2'd3;

  typedef enum logic [2:0] {
    FETCH_FIRST,
    FETCH_WAIT,
    FETCH_HOLD,
    FETCH_COUNT,
    FETCH_BANDS
  } fetch_t;

  // ==========================================================================
  // Centre admission
  // ==========================================================================

  logic [6:0] admit_x;
  logic [6:0] admit_reach;
  logic [4:0] admit_slot;
  logic [3:0] admit_row_above;
  logic [3:0] admit_top;
  logic [4:0] admit_lead;
  logic       admit_done;
  logic       centre_ok;
  logic [3:0] reserved;
  logic       admit_written;
  logic [4:0] lead_left;
  logic [3:0] admit_bottom;
  logic       admit_last_row;
  logic       admit_row_end;
  logic       centre_take;
  logic       box_take;
  logic       request_ready;
  logic [2:0] pixel_count;

  // A pixel is admitted once every row it can read is written up to its
  // right-most column x+11: row y+11, or row H (the zero row) near the end.
  assign admit_written = finished
                      || admit_lead > 5'd11
                      || ((admit_lead == 5'd11 || zero_row) && builder_column > admit_reach);

  // Rows below y in the stripe, known once the builder has reached row H
  assign lead_left      = finished ? admit_lead - 5'd2 : admit_lead - 5'd1;
  assign admit_bottom   = (!finished && !zero_row) || lead_left > 5'd11 ? 4'd11 : lead_left[3:0];
  assign admit_last_row = (finished && admit_lead == 5'd2) || (zero_row && admit_lead == 5'd1);
  assign admit_row_end  = centre_take && admit_x == 7'(LAST_X);

  assign centre_take = centre_ok && request_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      admit_x          <= 7'(FIRST_X);
      admit_reach      <= 7'(FIRST_X + MAX_RADIUS);
      admit_slot       <= '0;
      admit_row_above  <= 4'd11;
      admit_top        <= '0;
      admit_lead       <= '0;
      admit_done       <= 1'b0;
      centre_ok        <= 1'b0;
      reserved         <= '0;
    end else begin
      if (centre_take) begin
        if (admit_row_end) begin
          admit_x          <= 7'(FIRST_X);
          admit_reach      <= 7'(FIRST_X + MAX_RADIUS);
          admit_slot       <= admit_slot == 5'd23 ? '0 : admit_slot + 1'b1;
          admit_row_above  <= admit_slot[4:1];
          if (admit_top != 4'd12)
            admit_top <= admit_top + 1'b1;
          if (admit_last_row)
            admit_done <= 1'b1;
        end else begin
          admit_x     <= admit_x + 1'b1;
          admit_reach <= admit_reach + 1'b1;
        end
      end
      admit_lead <= admit_lead + 5'(row_done) - 5'(admit_row_end);

      // The candidate changes after an admission, so centre_ok skips a cycle
      centre_ok <= !admit_done
                && admit_written
                && pixel_count < 3'(PIXEL_DEPTH)
                && reserved < 4'(RESERVE_LIMIT)
                && !centre_take;

      reserved <= reserved + 4'(centre_take) - (beat_pop ? 4'd2 : 4'd0);
    end
  end

  // ==========================================================================
  // Pixel queue
  // ==========================================================================

  logic [2:0] pixel_write;
  logic [2:0] pixel_lookup;
  logic [2:0] pixel_fetch;
  logic [2:0] pixel_head;
  logic       pixel_pop;
  logic       fetch_advance;

  logic [6:0] pixel_x            [PIXEL_DEPTH];
  logic [4:0] pixel_slot         [PIXEL_DEPTH];
  logic [3:0] pixel_top          [PIXEL_DEPTH];
  logic [3:0] pixel_bottom       [PIXEL_DEPTH];
  logic       pixel_first_in_row [PIXEL_DEPTH];
  logic       pixel_stripe_last  [PIXEL_DEPTH];
  logic [3:0] pixel_radius       [PIXEL_DEPTH];
  logic [8:0] pixel_limit        [PIXEL_DEPTH];

  logic       lookup_valid;
  logic       centre_pending;
  logic [8:0] pending_limit;
  logic [8:0] lookup_limit;

  assign pixel_count = pixel_write - pixel_head;

  for (genvar i = 0; i < PIXEL_DEPTH; i++) begin : g_pixel
    logic       admit_clk;
    logic       lookup_clk;
    logic [6:0] x;
    logic [4:0] slot;
    logic [3:0] top;
    logic [3:0] bottom;
    logic       first_in_row;
    logic       stripe_last;
    logic [3:0] radius;
    logic [8:0] limit;

    dof_clock_gate u_gate_admit (
      .clk         (clk),
      .enable      ((centre_take && pixel_write[1:0] == 2'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (admit_clk)
    );

    dof_clock_gate u_gate_lookup (
      .clk         (clk),
      .enable      ((lookup_valid && pixel_lookup[1:0] == 2'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk)
    );

    always_ff @(posedge admit_clk) begin
      if (!rst_n) begin
        x            <= '0;
        slot         <= '0;
        top          <= '0;
        bottom       <= '0;
        first_in_row <= 1'b0;
        stripe_last  <= 1'b0;
      end else begin
        x            <= admit_x;
        slot         <= admit_slot;
        top          <= admit_top;
        bottom       <= admit_bottom;
        first_in_row <= admit_x == 7'(FIRST_X);
        stripe_last  <= admit_last_row && admit_x == 7'(LAST_X);
      end
    end

    always_ff @(posedge lookup_clk) begin
      if (!rst_n) begin
        radius <= '0;
        limit  <= '0;
      end else begin
        radius <= table_radius;
        limit  <= lookup_limit;
      end
    end

    assign pixel_x[i]            = x;
    assign pixel_slot[i]         = slot;
    assign pixel_top[i]          = top;
    assign pixel_bottom[i]       = bottom;
    assign pixel_first_in_row[i] = first_in_row;
    assign pixel_stripe_last[i]  = stripe_last;
    assign pixel_radius[i]       = radius;
    assign pixel_limit[i]        = limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      pixel_write  <= '0;
      pixel_lookup <= '0;
      pixel_fetch  <= '0;
      pixel_head   <= '0;
      lookup_valid   <= 1'b0;
      lookup_limit   <= '0;
      centre_pending <= 1'b0;
      pending_limit  <= '0;
    end else begin
      if (centre_take)
        pixel_write <= pixel_write + 1'b1;
      if (lookup_valid)
        pixel_lookup <= pixel_lookup + 1'b1;
      if (fetch_advance)
        pixel_fetch <= pixel_fetch + 1'b1;
      if (pixel_pop)
        pixel_head <= pixel_head + 1'b1;
      centre_pending <= centre_valid;
      pending_limit  <= {1'b0, centre_depth} - {1'b0, table_threshold};
      lookup_valid   <= centre_pending;
      lookup_limit   <= pending_limit;
    end
  end

  // ==========================================================================
  // Kernel fetch
  // ==========================================================================

  fetch_t     fetch_state;
  logic [3:0] fetch_index;
  logic [3:0] fetch_bands;
  logic       request_valid;
  logic       request_first;
  logic       request_last;
  logic       transit_valid;
  logic       transit_first;
  logic       transit_last;
  logic       arrival_valid;
  logic       arrival_first;
  logic       arrival_last;
  logic [2:0] entry_count;
  logic       fetch_credit;
  logic       fetch_ready;
  logic       entry_push;
  logic       entry_pop;
  logic       arrival_entry_last;

  // Room for the request about to be made, counting the two inside the
  // tables and the one arriving now
  assign fetch_credit = entry_count + 3'(arrival_valid) + 3'(transit_valid) + 3'(request_valid) < 3'(ENTRY_DEPTH);
  assign fetch_ready  = pixel_lookup != pixel_fetch;

  assign fetch_advance = (fetch_state == FETCH_COUNT && table_kernel_entry[11:8] == '0)
                      || (fetch_state == FETCH_BANDS && fetch_credit && fetch_index + 1'b1 == fetch_bands);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fetch_state         <= FETCH_FIRST;
      fetch_index         <= '0;
      fetch_bands         <= '0;
      request_valid       <= 1'b0;
      request_first       <= 1'b0;
      request_last        <= 1'b0;
      table_kernel_radius <= '0;
      table_kernel_index  <= '0;
      transit_valid       <= 1'b0;
      transit_first       <= 1'b0;
      transit_last        <= 1'b0;
      arrival_valid       <= 1'b0;
      arrival_first       <= 1'b0;
      arrival_last        <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      case (fetch_state)
        FETCH_FIRST:
          if (fetch_ready && fetch_credit) begin
            request_valid       <= 1'b1;
            request_first       <= 1'b1;
            request_last        <= 1'b0;
            table_kernel_radius <= pixel_radius[pixel_fetch[1:0]];
            table_kernel_index  <= '0;
            fetch_state         <= FETCH_WAIT;
          end
        FETCH_WAIT:
          fetch_state <= FETCH_HOLD;
        FETCH_HOLD:
          fetch_state <= FETCH_COUNT;
        FETCH_COUNT: begin
          fetch_bands <= table_kernel_entry[11:8];
          fetch_index <= '0;
          fetch_state <= table_kernel_entry[11:8] == '0 ? FETCH_FIRST : FETCH_BANDS;
        end
        default:
          if (fetch_credit) begin
            request_valid      <= 1'b1;
            request_first      <= 1'b0;
            request_last       <= fetch_advance;
            table_kernel_index <= fetch_index + 1'b1;
            fetch_index        <= fetch_index + 1'b1;
            if (fetch_advance)
              fetch_state <= FETCH_FIRST;
          end
      endcase
      transit_valid <= request_valid;
      transit_first <= request_first;
      transit_last  <= request_last;
      arrival_valid <= transit_valid;
      arrival_first <= transit_first;
      arrival_last  <= transit_last;
    end
  end

  // ==========================================================================
  // Entry FIFO
  // ==========================================================================

  logic [15:0] entry_word  [ENTRY_DEPTH];
  logic        entry_first [ENTRY_DEPTH];
  logic        entry_last  [ENTRY_DEPTH];
  logic [1:0]  entry_write;
  logic [1:0]  entry_read;

  assign entry_push         = arrival_valid;
  assign arrival_entry_last = arrival_first ? table_kernel_entry[11:8] == '0 : arrival_last;

  for (genvar i = 0; i < ENTRY_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [15:0] entry;
    logic        first;
    logic        last;

    dof_clock_gate u_gate (
      .clk         (clk),
      .enable      ((entry_push && entry_write == 2'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
        first <= 1'b0;
        last  <= 1'b0;
      end else begin
        entry <= table_kernel_entry;
        first <= arrival_first;
        last  <= arrival_entry_last;
      end
    end

    assign entry_word[i]  = entry;
    assign entry_first[i] = first;
    assign entry_last[i]  = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      entry_write <= '0;
      entry_read  <= '0;
      entry_count <= '0;
    end else begin
      if (entry_push)
        entry_write <= entry_write + 1'b1;
      if (entry_pop)
        entry_read <= entry_read + 1'b1;
      entry_count <= entry_count + 3'(entry_push) - 3'(entry_pop);
    end
  end

  // ==========================================================================
  // Box generation
  // ==========================================================================

  logic        box_valid;
  logic        box_phase;
  logic        box_load;
  logic [15:0] head_entry;
  logic        head_first;
  logic        head_last;
  logic        head_inner;
  logic [3:0]  half_width;
  logic [3:0]  half_height;
  logic [1:0]  pixel_index;
  logic [6:0]  head_x;
  logic [3:0]  head_top;
  logic [3:0]  head_bottom;
  logic        clip_top;
  logic        clip_bottom;
  logic [3:0]  bottom_rows;
  logic        box_clk;

  logic [1:0]  box_kind;
  logic        box_pixel_last;
  logic        box_first_in_row;
  logic        box_stripe_last;
  logic [8:0]  box_limit;
  logic [4:0]  box_width;
  logic [3:0]  box_below;
  logic [3:0]  box_above;
  logic [6:0]  box_right;
  logic [5:0]  box_left;
  logic        box_left_zero;
  logic [4:0]  box_slot;
  logic [3:0]  box_down;
  logic [3:0]  box_up;
  logic        box_top_zero;

  assign head_entry = entry_word[entry_read];
  assign head_first = entry_first[entry_read];
  assign head_last  = entry_last[entry_read];
  assign head_inner = !head_first && box_phase;

  assign box_load  = (!box_valid || box_take) && entry_count != '0;
  assign entry_pop = box_load && (head_first || head_inner);
  assign pixel_pop = entry_pop && head_last;

  assign half_width  = head_inner ? head_entry[11:8] : head_entry[3:0];
  assign half_height = head_inner ? head_entry[15:12] : head_entry[7:4];

  assign pixel_index = pixel_head[1:0];
  assign head_x      = pixel_x[pixel_index];
  assign head_top    = pixel_top[pixel_index];
  assign head_bottom = pixel_bottom[pixel_index];

  // Clipping: a top corner above row -1 reads zero, and a bottom corner past
  // row H-1 moves to row H-1 or H, whichever keeps one corner in each bank.
  assign clip_top    = half_height >= head_top;
  assign clip_bottom = half_height > head_bottom;

  always_comb begin
    if (!clip_bottom)
      bottom_rows = half_height;
    else if (clip_top || head_bottom[0] == half_height[0])
      bottom_rows = head_bottom;
    else
      bottom_rows = head_bottom + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      box_valid <= 1'b0;
      box_phase <= 1'b0;
    end else begin
      if (box_load) begin
        box_valid <= 1'b1;
        box_phase <= !head_first && !box_phase;
      end else if (box_take) begin
        box_valid <= 1'b0;
      end
    end
  end

  dof_clock_gate u_gate_box (
    .clk         (clk),
    .enable      (box_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (box_clk)
  );

  always_ff @(posedge box_clk) begin
    if (!rst_n) begin
      box_kind         <= KIND_BOX;
      box_pixel_last   <= 1'b0;
      box_first_in_row <= 1'b0;
      box_stripe_last  <= 1'b0;
      box_limit        <= '0;
      box_width        <= '0;
      box_below        <= '0;
      box_above        <= '0;
      box_right        <= '0;
      box_left         <= '0;
      box_left_zero    <= 1'b0;
      box_slot         <= '0;
      box_down         <= '0;
      box_up           <= '0;
      box_top_zero     <= 1'b0;
    end else begin
      box_kind         <= head_first ? KIND_BOX : head_inner ? KIND_INNER : KIND_OUTER;
      box_pixel_last   <= head_last && (head_first || head_inner);
      box_first_in_row <= pixel_first_in_row[pixel_index];
      box_stripe_last  <= pixel_stripe_last[pixel_index];
      box_limit        <= pixel_limit[pixel_index];
      box_width        <= {half_width, 1'b1};
      box_below        <= clip_bottom ? head_bottom : half_height;
      box_above        <= clip_top ? head_top : half_height;
      box_right        <= head_x + 7'(half_width);
      box_left         <= 6'((head_x - 7'(half_width) - 7'd1) >> 1);
      box_left_zero    <= head_x == 7'(half_width);
      box_slot         <= pixel_slot[pixel_index];
      box_down         <= bottom_rows;
      box_up           <= half_height + 1'b1;
      box_top_zero     <= clip_top;
    end
  end

  // ==========================================================================
  // Corner addresses
  // ==========================================================================

  logic [5:0] slot_sum;
  logic [5:0] slot_difference;
  logic [4:0] slot_bottom;
  logic [3:0] top_row;
  logic [6:0] column_right;
  logic [5:0] column_left;
  logic       zero_top;
  logic       zero_left;
  logic       bottom_parity;
  logic       right_parity;
  logic [72:0] request;

  assign slot_sum        = 6'(box_slot) + 6'(box_down);
  assign slot_difference = 6'(box_slot) - 6'(box_up);

  always_comb begin
    if (centre_ok) begin
      slot_bottom  = admit_slot;
      top_row      = admit_row_above;
      column_right = admit_x;
      column_left  = 6'((admit_x - 7'd1) >> 1);
      zero_top     = admit_top == '0;
      zero_left    = 1'b0;
    end else begin
      slot_bottom  = slot_sum >= 6'd24 ? 5'(slot_sum - 6'd24) : slot_sum[4:0];
      top_row      = 4'((slot_difference[5] ? slot_difference + 6'd24 : slot_difference) >> 1);
      column_right = box_right;
      column_left  = box_left;
      zero_top     = box_top_zero;
      zero_left    = box_left_zero;
    end
  end

  assign bottom_parity = slot_bottom[0];
  assign right_parity  = column_right[0];

  // Request fields, low to high: read enables, zero flags, macros and
  // addresses of banks 0 to 3, then kind, marks, negate, limit and size.
  // Bank j holds row parity j[1] and column parity j[0]. The two top corners
  // take the row parity opposite the bottom one even when they read as zero.
  always_comb begin
    request = '0;
    for (int j = 0; j < 4; j++) begin
      logic       use_bottom;
      logic       use_right;
      logic [3:0] row_pick;
      logic [5:0] pair_pick;
      logic       zero;
      use_bottom = j[1] == bottom_parity;
      use_right  = j[0] == right_parity;
      row_pick   = use_bottom ? slot_bottom[4:1] : top_row;
      pair_pick  = use_right ? column_right[6:1] : column_left;
      zero       = (!use_bottom && zero_top) || (!use_right && zero_left);
      request[j]             = !zero;
      request[4 + j]         = zero;
      request[8 + 2*j +: 2]  = row_pick[3:2];
      request[16 + 8*j +: 8] = {row_pick[1:0], pair_pick};
    end
    request[49:48] = centre_ok ? KIND_CENTRE : box_kind;
    request[50]    = !centre_ok && box_pixel_last;
    request[51]    = !centre_ok && box_first_in_row;
    request[52]    = !centre_ok && box_stripe_last;
    request[53]    = bottom_parity ^ right_parity;
    request[62:54] = centre_ok ? '0 : box_limit;
    request[67:63] = centre_ok ? 5'd1 : box_width;
    request[72:68] = centre_ok ? 5'd1 : 5'(box_below) + 5'(box_above) + 5'd1;
  end

  // ==========================================================================
  // Request register and skid
  // ==========================================================================

  // The skid keeps write_go out of the admission and box paths, which see
  // only whether the skid is free.
  logic        offer_valid;
  logic        main_valid;
  logic        skid_valid;
  logic [72:0] main_request;
  logic [72:0] skid_request;
  logic        main_load;
  logic        main_clk;
  logic        skid_clk;
  logic        done_pixel;

  assign request_ready = !skid_valid;
  assign box_take      = !centre_ok && box_valid && request_ready;
  assign offer_valid   = centre_take || box_take;
  assign read_go       = main_valid && !write_go;
  assign main_load     = (!main_valid || read_go) && (skid_valid || offer_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!main_valid || read_go) begin
        main_valid <= skid_valid || offer_valid;
        skid_valid <= 1'b0;
      end else if (offer_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  dof_clock_gate u_gate_main (
    .clk         (clk),
    .enable      (main_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  dof_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      ((offer_valid && main_valid && !read_go) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (!rst_n)
      main_request <= '0;
    else
      main_request <= skid_valid ? skid_request : request;
  end

  always_ff @(posedge skid_clk) begin
    if (!rst_n)
      skid_request <= '0;
    else
      skid_request <= request;
  end

  assign read_enable       = main_request[3:0];
  assign read_zero         = main_request[7:4];
  assign read_macro        = main_request[15:8];
  assign read_address      = main_request[47:16];
  assign read_kind         = main_request[49:48];
  assign read_pixel_last   = main_request[50];
  assign read_first_in_row = main_request[51];
  assign read_stripe_last  = main_request[52];
  assign read_negate       = main_request[53];
  assign read_limit        = main_request[62:54];
  assign read_width        = main_request[67:63];
  assign read_height       = main_request[72:68];

  // ==========================================================================
  // Done position
  // ==========================================================================

  // A pixel is done once its last box is granted, so a later write to the
  // rows it read reaches the macro after the read.
  assign done_pixel = read_go && read_kind != KIND_CENTRE && read_pixel_last;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      done_x    <= 7'(FIRST_X);
      done_lead <= '0;
    end else begin
      if (done_pixel)
        done_x <= done_x == 7'(LAST_X) ? 7'(FIRST_X) : done_x + 1'b1;
      done_lead <= done_lead + 5'(row_done) - 5'(done_pixel && done_x == 7'(LAST_X));
    end
  end

endmodule
