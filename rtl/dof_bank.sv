// ============================================================================
// dof_bank.sv
// One SAT bank of three macros
// ============================================================================

module dof_bank import dof_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  access,
  input  logic                  write,
  input  logic                  force_zero,
  input  logic [1:0]            macro,
  input  logic [7:0]            address,
  input  logic [ENTRY_BITS-1:0] write_data,
  output logic [ENTRY_BITS-1:0] read_data
);

  localparam int MACROS = 3;

  logic [MACROS-1:0]     macro_enable;
  logic                  macro_write;
  logic [1:0]            macro_index;
  logic [7:0]            macro_address;
  logic [ENTRY_BITS-1:0] macro_data;
  logic [ENTRY_BITS-1:0] macro_read [MACROS];
  logic                  read_issued;
  logic                  zero_issued;
  logic                  read_pending;
  logic                  zero_pending;
  logic [1:0]            read_index;
  logic [ENTRY_BITS-1:0] selected;
  logic                  access_clk;
  logic                  data_clk;
  logic                  read_clk;

  // --------------------------------------------------------------------------
  // Macro input registers
  // --------------------------------------------------------------------------

  dof_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  dof_clock_gate u_gate_data (
    .clk         (clk),
    .enable      ((access && write) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      read_issued  <= 1'b0;
      zero_issued  <= 1'b0;
    end else begin
      for (int i = 0; i < MACROS; i++)
        macro_enable[i] <= access && macro == 2'(i);
      read_issued <= access && !write;
      zero_issued <= force_zero;
    end
  end

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      macro_write   <= 1'b0;
      macro_index   <= '0;
      macro_address <= '0;
    end else begin
      macro_write   <= write;
      macro_index   <= macro;
      macro_address <= address;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!rst_n)
      macro_data <= '0;
    else
      macro_data <= write_data;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < MACROS; i++) begin : g_macro
    dof_sram u_sram (
      .clk        (clk),
      .enable     (macro_enable[i]),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (macro_data),
      .read_data  (macro_read[i])
    );
  end

  // --------------------------------------------------------------------------
  // Read mux and corner register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      zero_pending <= 1'b0;
      read_index   <= '0;
    end else begin
      read_pending <= read_issued;
      zero_pending <= zero_issued;
      read_index   <= macro_index;
    end
  end

  always_comb begin
    case (read_index)
      2'd1:    selected = macro_read[1];
      2'd2:    selected = macro_read[2];
      default: selected = macro_read[0];
    endcase
  end

  dof_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_pending || zero_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Macro output is undefined after a cycle without a read, so the register
  // loads only in the cycle after one, or zero for a corner on row or column -1.
  always_ff @(posedge read_clk) begin
    if (!rst_n || zero_pending)
      read_data <= '0;
    else
      read_data <= selected;
  end

endmodule
