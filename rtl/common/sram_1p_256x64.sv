// ============================================================================
// sram_1p_256x64.sv : single-port 256x64 RAM wrapper
// ============================================================================

module sram_1p_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Access clock
  // The macro draws its clock energy on every edge, whatever its enable,
  // so it is clocked only in the cycles that access it.
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (access_clk),
    .ce_in   (enable)
  );

endmodule
