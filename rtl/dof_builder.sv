// ============================================================================
// dof_builder.sv
// SAT builder: row sums, entry above and writes
// ============================================================================

module dof_builder import dof_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    restart,
  input  logic                    head_valid,
  input  logic [IN_DATA_BITS-1:0] head_data,
  input  logic                    head_last,
  output logic                    head_pop,
  input  logic [6:0]              done_x,
  input  logic [4:0]              done_lead,
  output logic                    write_go,
  output logic [1:0]              write_bank,
  output logic [1:0]              write_macro,
  output logic [7:0]              write_address,
  output logic [ENTRY_BITS-1:0]   write_data,
  output logic                    above_read,
  output logic [1:0]              above_bank,
  output logic [1:0]              above_macro,
  output logic [7:0]              above_address,
  input  logic [4*ENTRY_BITS-1:0] bank_data,
  output logic                    row_done,
  output logic [6:0]              column,
  output logic                    zero_row,
  output logic                    finished
);

  localparam int C  = COLOR_SUM_BITS;
  localparam int D  = DEPTH_SUM_BITS;
  localparam int CR = 17;
  localparam int DR = 15;

  // Entries above are read this many columns ahead of the write. Four cycles
  // pass from a write to its read landing in the queue, and an odd distance
  // keeps the wrapped reads of a row's first columns out of the written bank.
  localparam int AHEAD = 5;

  typedef enum logic [1:0] {
    FEED_PIXELS,
    FEED_PAD,
    FEED_ZERO_ROW,
    FEED_DONE
  } feed_t;

  // Carry-save step, then one carry chain
  function automatic logic [C-1:0] add_three(input logic [C-1:0] x, input logic [C-1:0] y,
                                             input logic [C-1:0] z);
    logic [C-1:0] sum;
    logic [C-1:0] carry;
    sum   = x ^ y ^ z;
    carry = {(x[C-2:0] & y[C-2:0]) | (x[C-2:0] & z[C-2:0]) | (y[C-2:0] & z[C-2:0]), 1'b0};
    return sum + carry;
  endfunction

  // --------------------------------------------------------------------------
  // Pixel feed
  // --------------------------------------------------------------------------

  feed_t                 feed_state;
  logic                  feed_lane;
  logic [6:0]            feed_column;
  logic                  source_ready;
  logic                  pixel_load;
  logic                  pixel_valid;
  logic [PIXEL_BITS-1:0] pixel;
  logic                  pixel_zero_row;
  logic                  pixel_clk;

  assign source_ready = feed_state == FEED_PIXELS ? head_valid : feed_state != FEED_DONE;
  assign pixel_load   = (!pixel_valid || write_go) && source_ready;
  assign head_pop     = pixel_load && feed_state == FEED_PIXELS && feed_lane;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      feed_state  <= FEED_PIXELS;
      feed_lane   <= 1'b0;
      feed_column <= '0;
      pixel_valid <= 1'b0;
    end else begin
      if (pixel_load) begin
        feed_column <= feed_column + 1'b1;
        case (feed_state)
          FEED_PIXELS: begin
            feed_lane <= !feed_lane;
            if (feed_lane && head_last)
              feed_state <= feed_column == 7'd127 ? FEED_ZERO_ROW : FEED_PAD;
          end
          FEED_PAD:
            if (feed_column == 7'd127)
              feed_state <= FEED_ZERO_ROW;
          FEED_ZERO_ROW:
            if (feed_column == 7'd127)
              feed_state <= FEED_DONE;
          default: ;
        endcase
      end
      pixel_valid <= pixel_load || (pixel_valid && !write_go);
    end
  end

  dof_clock_gate u_gate_pixel (
    .clk         (clk),
    .enable      (pixel_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    if (!rst_n) begin
      pixel          <= '0;
      pixel_zero_row <= 1'b0;
    end else begin
      if (feed_state != FEED_PIXELS)
        pixel <= '0;
      else if (feed_lane)
        pixel <= head_data[2*PIXEL_BITS-1:PIXEL_BITS];
      else
        pixel <= head_data[PIXEL_BITS-1:0];
      pixel_zero_row <= feed_state == FEED_ZERO_ROW;
    end
  end

  // --------------------------------------------------------------------------
  // Write position and order
  // --------------------------------------------------------------------------

  logic [4:0] slot;
  logic [4:0] slot_above;
  logic       first_row;
  logic       first_window;
  logic [6:0] guard_x;
  logic [3:0] first_column;
  logic       allowed;

  // Column c of row r overwrites row r-24, whose last reader is output pixel
  // min(c+12, 116) of row r-12 (guard_x).
  assign allowed  = first_window
                 || done_lead < 5'd12
                 || (done_lead == 5'd12 && done_x > guard_x);
  assign write_go = pixel_valid && allowed;
  assign row_done = write_go && column == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      column       <= '0;
      slot         <= '0;
      slot_above   <= 5'd23;
      first_row    <= 1'b1;
      first_window <= 1'b1;
      guard_x      <= 7'd12;
      first_column <= '1;
      zero_row     <= 1'b0;
      finished     <= 1'b0;
    end else if (write_go) begin
      column       <= column + 1'b1;
      first_column <= {4{column == 7'd127}};
      zero_row <= pixel_zero_row && column != 7'd127;
      if (column == 7'd127) begin
        slot       <= slot == 5'd23 ? '0 : slot + 1'b1;
        slot_above <= slot;
        first_row  <= 1'b0;
        guard_x    <= 7'd12;
        if (slot == 5'd23)
          first_window <= 1'b0;
        if (pixel_zero_row)
          finished <= 1'b1;
      end else if (guard_x != 7'd116) begin
        guard_x <= guard_x + 1'b1;
      end
    end
  end

  assign write_bank    = {slot[0], column[0]};
  assign write_macro   = slot[4:3];
  assign write_address = {slot[2:1], column[6:1]};

  // --------------------------------------------------------------------------
  // Entry-above read
  // --------------------------------------------------------------------------

  logic [6:0] above_column;
  logic       above_wrap;
  logic [4:0] above_slot;
  logic       above_zero;

  // Past column 127-AHEAD the read wraps to the first columns of the row
  // being written, which the next row needs.
  assign above_column  = column + 7'(AHEAD);
  assign above_wrap    = column > 7'(127 - AHEAD);
  assign above_slot    = above_wrap ? slot : slot_above;
  assign above_zero    = first_row && !above_wrap;
  assign above_read    = write_go && !above_zero;
  assign above_bank    = {above_slot[0], above_column[0]};
  assign above_macro   = above_slot[4:3];
  assign above_address = {above_slot[2:1], above_column[6:1]};

  logic [2:0]            fetch_valid;
  logic [2:0]            fetch_zero;
  logic [1:0]            fetch_bank [3];
  logic [ENTRY_BITS-1:0] fetch_data;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fetch_valid <= '0;
      fetch_zero  <= '0;
      for (int i = 0; i < 3; i++)
        fetch_bank[i] <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], write_go};
      fetch_zero  <= {fetch_zero[1:0], above_zero};
      fetch_bank[0] <= above_bank;
      fetch_bank[1] <= fetch_bank[0];
      fetch_bank[2] <= fetch_bank[1];
    end
  end

  always_comb begin
    fetch_data = '0;
    for (int i = 0; i < 4; i++)
      if (!fetch_zero[2] && fetch_bank[2] == 2'(i))
        fetch_data = bank_data[i*ENTRY_BITS +: ENTRY_BITS];
  end

  // --------------------------------------------------------------------------
  // Entry-above queue
  // --------------------------------------------------------------------------

  // Reads and writes pair one to one, so the queue and the reads in flight
  // always hold AHEAD entries. The head is a fixed register to keep the
  // write data path short.
  logic [ENTRY_BITS-1:0] queue [AHEAD];
  logic [2:0]            queue_count;
  logic [2:0]            push_slot;
  logic                  queue_clk;

  assign push_slot = queue_count - 3'(write_go);

  always_ff @(posedge clk) begin
    if (!rst_n || restart)
      queue_count <= 3'(AHEAD);
    else
      queue_count <= queue_count + 3'(fetch_valid[2]) - 3'(write_go);
  end

  dof_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (write_go || fetch_valid[2] || restart || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n || restart) begin
      for (int i = 0; i < AHEAD; i++)
        queue[i] <= '0;
    end else begin
      for (int i = 0; i < AHEAD; i++) begin
        if (fetch_valid[2] && push_slot == 3'(i))
          queue[i] <= fetch_data;
        else if (write_go && i < AHEAD - 1)
          queue[i] <= queue[i+1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row sums and entry
  // --------------------------------------------------------------------------

  logic [CR-1:0] row_red;
  logic [CR-1:0] row_green;
  logic [CR-1:0] row_blue;
  logic [DR-1:0] row_depth;
  logic [CR-1:0] base_red;
  logic [CR-1:0] base_green;
  logic [CR-1:0] base_blue;
  logic [DR-1:0] base_depth;
  logic [C-1:0]  sum_red;
  logic [C-1:0]  sum_green;
  logic [C-1:0]  sum_blue;
  logic [D-1:0]  sum_depth;
  logic          row_clk;

  // One copy of the first-column flag for each channel, to keep its fan-out
  // off the row-sum loop
  assign base_red   = first_column[0] ? '0 : row_red;
  assign base_green = first_column[1] ? '0 : row_green;
  assign base_blue  = first_column[2] ? '0 : row_blue;
  assign base_depth = first_column[3] ? '0 : row_depth;

  dof_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (write_go || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row_red   <= '0;
      row_green <= '0;
      row_blue  <= '0;
      row_depth <= '0;
    end else begin
      row_red   <= base_red + CR'(pixel[9:0]);
      row_green <= base_green + CR'(pixel[19:10]);
      row_blue  <= base_blue + CR'(pixel[29:20]);
      row_depth <= base_depth + DR'(pixel[37:30]);
    end
  end

  assign sum_red   = add_three(C'(base_red), C'(pixel[9:0]), queue[0][C-1:0]);
  assign sum_green = add_three(C'(base_green), C'(pixel[19:10]), queue[0][2*C-1:C]);
  assign sum_blue  = add_three(C'(base_blue), C'(pixel[29:20]), queue[0][3*C-1:2*C]);
  assign sum_depth = D'(add_three(C'(base_depth), C'(pixel[37:30]), C'(queue[0][3*C+D-1:3*C])));

  assign write_data = {sum_depth, sum_blue, sum_green, sum_red};

endmodule
