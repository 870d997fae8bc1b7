// ============================================================================
// arbiter_data_miter.sv
// Slice arbiter outputs against pipe beats that are not valid
// ============================================================================

// Two copies of the arbiter see the same inputs, except that the beat of a
// pipe may differ between them while that pipe's valid is low. scan_en is
// held low, as in functional operation: in shift the clock gates open and
// every register loads.
module arbiter_data_miter import dof_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n_d,
  input  logic [1:0]                 pipe_valid_d,
  input  logic [2*OUT_DATA_BITS-1:0] gold_data_d,
  input  logic [2*OUT_DATA_BITS-1:0] gate_data_d,
  input  logic [2*TID_BITS-1:0]      pipe_tid_d,
  input  logic [1:0]                 gold_line_d,
  input  logic [1:0]                 gate_line_d,
  input  logic [1:0]                 gold_last_d,
  input  logic [1:0]                 gate_last_d,
  input  logic                       credit_d
);

  localparam int RESET_CYCLES = 13;
  localparam int OUT_BITS     = 2 + 1 + PIPE_BITS + OUT_DATA_BITS + TID_BITS + 2;

  // The inputs come from registers on clk, as in the slice, so they change
  // only on its rising edge.
  logic                           rst_n;
  logic [1:0]                     pipe_valid;
  logic [2*OUT_DATA_BITS-1:0]     gold_data;
  logic [2*OUT_DATA_BITS-1:0]     gate_data;
  logic [2*TID_BITS-1:0]          pipe_tid;
  logic [1:0]                     gold_line;
  logic [1:0]                     gate_line;
  logic [1:0]                     gold_last;
  logic [1:0]                     gate_last;
  logic                           credit;

  always @(posedge clk) begin
    rst_n      <= rst_n_d;
    pipe_valid <= pipe_valid_d;
    gold_data  <= gold_data_d;
    gate_data  <= gate_data_d;
    pipe_tid   <= pipe_tid_d;
    gold_line  <= gold_line_d;
    gate_line  <= gate_line_d;
    gold_last  <= gold_last_d;
    gate_last  <= gate_last_d;
    credit     <= credit_d;
  end

  logic [OUT_BITS-1:0] gold_out;
  logic [OUT_BITS-1:0] gate_out;
  logic [4:0]          cycles = '0;

  dof_slice_arbiter u_gold (
    .clk, .rst_n, .scan_en (1'b0), .pipe_valid, .pipe_tid, .credit,
    .pipe_ready (gold_out[1:0]),
    .pipe_data  (gold_data),
    .pipe_line  (gold_line),
    .pipe_last  (gold_last),
    .out_valid  (gold_out[2]),
    .out_pipe   (gold_out[3 +: PIPE_BITS]),
    .out_data   (gold_out[3 + PIPE_BITS +: OUT_DATA_BITS]),
    .out_tid    (gold_out[3 + PIPE_BITS + OUT_DATA_BITS +: TID_BITS]),
    .out_line   (gold_out[OUT_BITS-2]),
    .out_last   (gold_out[OUT_BITS-1])
  );

  dof_slice_arbiter u_gate (
    .clk, .rst_n, .scan_en (1'b0), .pipe_valid, .pipe_tid, .credit,
    .pipe_ready (gate_out[1:0]),
    .pipe_data  (gate_data),
    .pipe_line  (gate_line),
    .pipe_last  (gate_last),
    .out_valid  (gate_out[2]),
    .out_pipe   (gate_out[3 +: PIPE_BITS]),
    .out_data   (gate_out[3 + PIPE_BITS +: OUT_DATA_BITS]),
    .out_tid    (gate_out[3 + PIPE_BITS + OUT_DATA_BITS +: TID_BITS]),
    .out_line   (gate_out[OUT_BITS-2]),
    .out_last   (gate_out[OUT_BITS-1])
  );

  always @(posedge clk) begin
    if (cycles != 5'(RESET_CYCLES)) cycles <= cycles + 1'b1;
  end

  always @* begin
    if (cycles != 5'(RESET_CYCLES)) assume (!rst_n);
    for (int p = 0; p < 2; p++) begin
      if (pipe_valid[p]) begin
        assume (gold_data[p*OUT_DATA_BITS +: OUT_DATA_BITS] == gate_data[p*OUT_DATA_BITS +: OUT_DATA_BITS]);
        assume (gold_line[p] == gate_line[p]);
        assume (gold_last[p] == gate_last[p]);
      end
    end
    if (cycles == 5'(RESET_CYCLES)) assert (gold_out == gate_out);
  end

endmodule
