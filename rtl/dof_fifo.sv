// ============================================================================
// dof_fifo.sv
// Small credit-fed FIFO with gated entries
// ============================================================================

module dof_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             not_empty,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [WIDTH-1:0]        entry [DEPTH];

  // ----------------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------------

  // The sender holds a credit for every write, so a write never meets a
  // full FIFO and a read is only issued while not_empty is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      not_empty     <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      case ({write, read})
        2'b10: begin
          count     <= count + 1'b1;
          not_empty <= 1'b1;
        end
        2'b01: begin
          count     <= count - 1'b1;
          not_empty <= (count != (POINTER_BITS+1)'(1));
        end
        default: begin
          count     <= count;
          not_empty <= not_empty;
        end
      endcase
    end
  end

  assign read_data = entry[read_pointer];

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry

    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    dof_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_pointer == POINTER_BITS'(i))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= write_data;
      end
    end

    assign entry[i] = entry_q;

  end

endmodule
