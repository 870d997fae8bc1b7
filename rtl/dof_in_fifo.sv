// ============================================================================
// dof_in_fifo.sv
// Dispatch beat FIFO with credit return
// ============================================================================

module dof_in_fifo import dof_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    push,
  input  logic [IN_DATA_BITS-1:0] push_data,
  input  logic                    push_last,
  input  logic                    pop,
  output logic                    head_valid,
  output logic [IN_DATA_BITS-1:0] head_data,
  output logic                    head_last,
  output logic                    credit
);

  localparam int PTR_BITS = $clog2(IN_FIFO_DEPTH);

  logic [IN_DATA_BITS:0] entry [IN_FIFO_DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS:0]     count;
  logic [PTR_BITS:0]     owed;
  logic                  returning;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < IN_FIFO_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [IN_DATA_BITS:0] value;

    dof_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_ptr == PTR_BITS'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n)
        value <= '0;
      else
        value <= {push_last, push_data};
    end

    assign entry[i] = value;
  end

  assign head_valid = count != '0;
  assign head_data  = entry[read_ptr][IN_DATA_BITS-1:0];
  assign head_last  = entry[read_ptr][IN_DATA_BITS];

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  // One credit leaves a cycle, so the four owed after reset and those of
  // popped beats queue up in owed instead of colliding.
  assign returning = owed != '0 || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= (PTR_BITS+1)'(IN_FIFO_DEPTH);
      credit <= 1'b0;
    end else begin
      owed   <= owed + (PTR_BITS+1)'(pop) - (PTR_BITS+1)'(returning);
      credit <= returning;
    end
  end

endmodule
