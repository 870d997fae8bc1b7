// ============================================================================
// dof_sram.sv
// SAT bank macro wrapper
// ============================================================================

module dof_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [77:0]  write_data,
  output logic [77:0]  read_data
);

  logic [127:0] macro_read;

  // bits 78 to 127 are unused and written as zero
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({50'd0, write_data}),
    .rd_out  (macro_read)
  );

  assign read_data = macro_read[77:0];

endmodule
