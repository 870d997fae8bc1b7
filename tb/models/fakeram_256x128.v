// ============================================================================
// fakeram_256x128.v
// Simulation model of the 256 x 128 SAT macro
// ============================================================================

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  // A write overwrites the word, unlike the kit's model, which ORs it in.
  // Read data is defined only after an enabled read, so every other cycle
  // returns noise to expose a design that samples it.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
