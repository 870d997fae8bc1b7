// ============================================================================
// dof_slice_arbiter.sv
// Round-robin merge of the pipelines' output beats
// ============================================================================

module dof_slice_arbiter import dof_pkg::*; (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [PIPES_PER_SLICE-1:0]               pipe_valid,
  output logic [PIPES_PER_SLICE-1:0]               pipe_ready,
  input  logic [PIPES_PER_SLICE*OUT_DATA_BITS-1:0] pipe_data,
  input  logic [PIPES_PER_SLICE*TID_BITS-1:0]      pipe_tid,
  input  logic [PIPES_PER_SLICE-1:0]               pipe_line,
  input  logic [PIPES_PER_SLICE-1:0]               pipe_last,
  input  logic                                     credit,
  output logic                                     out_valid,
  output logic [PIPE_BITS-1:0]                     out_pipe,
  output logic [OUT_DATA_BITS-1:0]                 out_data,
  output logic [TID_BITS-1:0]                      out_tid,
  output logic                                     out_line,
  output logic                                     out_last
);

  localparam int CREDIT_BITS = $clog2(EGRESS_DEPTH + 1);

  logic [CREDIT_BITS-1:0]     credit_count;
  logic                       has_credit;
  logic [PIPES_PER_SLICE-1:0] grant;
  logic                       send;
  logic [PIPE_BITS-1:0]       grant_index;
  logic                       beat_clk;

  // ----------------------------------------------------------------------------
  // Grant
  // ----------------------------------------------------------------------------

  if (PIPES_PER_SLICE == 1) begin : g_single

    assign grant       = pipe_valid;
    assign grant_index = '0;

  end else begin : g_pair

    logic last_grant;

    // Pipe 0 wins unless pipe 1 is waiting and pipe 0 went last.
    assign grant[0]    = pipe_valid[0] & (!pipe_valid[1] | last_grant);
    assign grant[1]    = pipe_valid[1] & (!pipe_valid[0] | !last_grant);
    assign grant_index = grant[1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_grant <= 1'b1;
      end else if (send) begin
        last_grant <= grant[1];
      end
    end

  end

  assign pipe_ready = grant & {PIPES_PER_SLICE{has_credit}};
  assign send       = |pipe_valid & has_credit;

  // ----------------------------------------------------------------------------
  // Output credits
  // ----------------------------------------------------------------------------

  // The egress FIFO is empty after reset, so the count starts full and the
  // egress returns nothing when its own reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDIT_BITS'(EGRESS_DEPTH);
      has_credit   <= 1'b1;
    end else begin
      case ({send, credit})
        2'b10: begin
          credit_count <= credit_count - 1'b1;
          has_credit   <= (credit_count != CREDIT_BITS'(1));
        end
        2'b01: begin
          credit_count <= credit_count + 1'b1;
          has_credit   <= 1'b1;
        end
        default: begin
          credit_count <= credit_count;
          has_credit   <= has_credit;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  dof_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (send | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      out_pipe <= '0;
      out_data <= '0;
      out_tid  <= '0;
      out_line <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_pipe <= grant_index;
      out_data <= pipe_data[grant_index*OUT_DATA_BITS +: OUT_DATA_BITS];
      out_tid  <= pipe_tid[grant_index*TID_BITS +: TID_BITS];
      out_line <= pipe_line[grant_index];
      out_last <= pipe_last[grant_index];
    end
  end

endmodule
