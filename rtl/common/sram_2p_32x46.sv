// ============================================================================
// sram_2p_32x46.sv : two-port 32x46 register file wrapper
// ============================================================================

module sram_2p_32x46 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask
);

  // Port clocks
  // The macro draws its clock energy on every edge, whatever its enables,
  // so each port is clocked only in the cycles that use it.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule
