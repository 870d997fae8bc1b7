// ============================================================================
// dof_tables.sv
// Two table sets shared by the slice pipelines
// ============================================================================

module dof_tables import dof_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          cfg_valid,
  input  logic                          cfg_set,
  input  logic [11:0]                   cfg_addr,
  input  logic [15:0]                   cfg_data,
  input  logic [PIPES_PER_SLICE-1:0]    read_set,
  input  logic [PIPES_PER_SLICE*8-1:0]  read_depth,
  output logic [PIPES_PER_SLICE*4-1:0]  read_radius,
  input  logic [PIPES_PER_SLICE*4-1:0]  read_kernel_radius,
  input  logic [PIPES_PER_SLICE*4-1:0]  read_kernel_index,
  output logic [PIPES_PER_SLICE*16-1:0] read_kernel_entry,
  output logic [PIPES_PER_SLICE*8-1:0]  read_threshold
);

  localparam int SETS        = 2;
  localparam int DEPTHS      = 256;
  localparam int KERNEL_SIZE = MAX_RADIUS + 1;

  function automatic logic [3:0] clamp(input logic [3:0] value);
    return (value > 4'(MAX_RADIUS)) ? 4'(MAX_RADIUS) : value;
  endfunction

  logic        radius_write_q;
  logic        kernel_write_q;
  logic        threshold_write_q;
  logic        set_q;
  logic [7:0]  address_q;
  logic [15:0] value_q;
  logic [15:0] write_value;

  logic [3:0]  radius_word    [SETS][DEPTHS];
  logic [15:0] kernel_word    [SETS][KERNEL_SIZE][KERNEL_SIZE];
  logic [7:0]  threshold_word [SETS];

  // ----------------------------------------------------------------------------
  // Write stage
  // ----------------------------------------------------------------------------

  // Writes are registered here first: the value fans out to every word of
  // both sets and needs a cycle of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radius_write_q    <= 1'b0;
      kernel_write_q    <= 1'b0;
      threshold_write_q <= 1'b0;
    end else begin
      radius_write_q    <= cfg_valid & (cfg_addr[11:8] == 4'h0);
      kernel_write_q    <= cfg_valid & (cfg_addr[11:8] == 4'h1) & (cfg_addr[7:4] < 4'(KERNEL_SIZE)) & (cfg_addr[3:0] < 4'(KERNEL_SIZE));
      threshold_write_q <= cfg_valid & (cfg_addr == 12'h200);
    end
  end

  // Every field is clamped as a radius, and the threshold takes the raw
  // data.
  always_ff @(posedge clk) begin
    set_q     <= cfg_set;
    address_q <= cfg_addr[7:0];
    if (cfg_addr[9]) begin
      value_q <= {8'd0, cfg_data[7:0]};
    end else begin
      value_q <= {clamp(cfg_data[15:12]), clamp(cfg_data[11:8]), clamp(cfg_data[7:4]), clamp(cfg_data[3:0])};
    end
  end

  // The value is zero in reset, so each word resets through its own clock
  // gate without a reset gate at every flop.
  assign write_value = value_q & {16{rst_n}};

  // ----------------------------------------------------------------------------
  // Table sets, one clock gate a word
  // ----------------------------------------------------------------------------

  for (genvar s = 0; s < SETS; s++) begin : g_set

    logic set_write;

    assign set_write = set_q == 1'(s);

    // depth to radius
    for (genvar d = 0; d < DEPTHS; d++) begin : g_radius
      logic       word_clk;
      logic [3:0] word_q;

      dof_clock_gate u_gate (
        .clk         (clk),
        .enable      ((set_write & radius_write_q & (address_q == 8'(d))) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= write_value[3:0];
      end

      assign radius_word[s][d] = word_q;
    end

    // kernel entries, entry 0 keeps no upper field
    for (genvar r = 0; r < KERNEL_SIZE; r++) begin : g_kernel
      for (genvar k = 0; k < KERNEL_SIZE; k++) begin : g_entry
        localparam int STORED_BITS = (k == 0) ? 12 : 16;

        logic                   word_clk;
        logic [STORED_BITS-1:0] word_q;

        dof_clock_gate u_gate (
          .clk         (clk),
          .enable      ((set_write & kernel_write_q & (address_q == 8'(16 * r + k))) | !rst_n),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word_q <= write_value[STORED_BITS-1:0];
        end

        assign kernel_word[s][r][k] = 16'(word_q);
      end
    end

    // threshold
    logic       threshold_clk;
    logic [7:0] threshold_q;

    dof_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      ((set_write & threshold_write_q) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      threshold_q <= write_value[7:0];
    end

    assign threshold_word[s] = threshold_q;

  end

  // ----------------------------------------------------------------------------
  // Read ports
  // ----------------------------------------------------------------------------

  // A read takes two cycles. The request is registered here, beside the
  // tables, already decoded to one-hot fields, so the second cycle holds
  // only the AND-OR trees of the 512:1 and 288:1 selects.
  for (genvar p = 0; p < PIPES_PER_SLICE; p++) begin : g_read

    logic [SETS-1:0]        request_set;
    logic [15:0]            request_depth_high;
    logic [15:0]            request_depth_low;
    logic [KERNEL_SIZE-1:0] request_radius;
    logic [KERNEL_SIZE-1:0] request_index;
    logic [3:0]             radius_read;
    logic [15:0]            entry_read;
    logic [3:0]             radius_read_q;
    logic [15:0]            entry_read_q;

    always_ff @(posedge clk) begin
      for (int i = 0; i < SETS; i++) begin
        request_set[i] <= (read_set[p] == 1'(i));
      end
      for (int i = 0; i < 16; i++) begin
        request_depth_high[i] <= (read_depth[p*8+4 +: 4] == 4'(i));
        request_depth_low[i]  <= (read_depth[p*8 +: 4] == 4'(i));
      end
      // radius or index 12 to 15 selects nothing and reads zero
      for (int i = 0; i < KERNEL_SIZE; i++) begin
        request_radius[i] <= (read_kernel_radius[p*4 +: 4] == 4'(i));
        request_index[i]  <= (read_kernel_index[p*4 +: 4] == 4'(i));
      end
    end

    always_comb begin
      radius_read = '0;
      entry_read  = '0;
      for (int s = 0; s < SETS; s++) begin
        for (int high = 0; high < 16; high++) begin
          for (int low = 0; low < 16; low++) begin
            radius_read = radius_read | (radius_word[s][16*high+low] & {4{request_set[s] & request_depth_high[high] & request_depth_low[low]}});
          end
        end
        for (int r = 0; r < KERNEL_SIZE; r++) begin
          for (int k = 0; k < KERNEL_SIZE; k++) begin
            entry_read = entry_read | (kernel_word[s][r][k] & {16{request_set[s] & request_radius[r] & request_index[k]}});
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      radius_read_q <= radius_read;
      entry_read_q  <= entry_read;
    end

    assign read_radius[p*4 +: 4]         = radius_read_q;
    assign read_kernel_entry[p*16 +: 16] = entry_read_q;
    assign read_threshold[p*8 +: 8]      = threshold_word[read_set[p]];

  end

endmodule
