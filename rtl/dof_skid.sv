// ============================================================================
// dof_skid.sv
// Two-entry skid buffer with registered ready
// ============================================================================

module dof_skid #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  // scan_en has no reader when GATED is clear
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic             ready_q;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;

  logic in_fire;
  logic out_fire;
  logic main_open;
  logic main_from_spare;
  logic spare_load;
  logic spare_valid_next;

  // ----------------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------------

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  assign in_fire         = in_valid & ready_q;
  assign out_fire        = main_valid & out_ready;
  assign main_open       = !main_valid | out_fire;
  assign main_from_spare = spare_valid & main_open;
  assign spare_load      = in_fire & !main_open;

  assign spare_valid_next = spare_valid ? !main_open : spare_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      main_valid  <= spare_valid | in_fire | (main_valid & !out_fire);
      spare_valid <= spare_valid_next;
      ready_q     <= enable & !spare_valid_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Payload
  // ----------------------------------------------------------------------------

  if (GATED) begin : g_gated

    logic main_from_input;
    logic main_clk;
    logic spare_clk;

    assign main_from_input = in_fire & main_open;

    dof_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_from_spare | main_from_input | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    dof_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge main_clk) begin
      if (!rst_n) begin
        main_data <= '0;
      end else if (main_from_spare) begin
        main_data <= spare_data;
      end else begin
        main_data <= in_data;
      end
    end

    always_ff @(posedge spare_clk) begin
      if (!rst_n) begin
        spare_data <= '0;
      end else begin
        spare_data <= in_data;
      end
    end

  end else begin : g_plain

    // The registers take in_data whenever they are free, valid or not, so
    // in_valid (an input port at the top) drives no load enable.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_data  <= '0;
        spare_data <= '0;
      end else begin
        if (main_from_spare) begin
          main_data <= spare_data;
        end else if (main_open) begin
          main_data <= in_data;
        end
        if (!spare_valid) begin
          spare_data <= in_data;
        end
      end
    end

  end

endmodule
