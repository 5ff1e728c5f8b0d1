// ============================================================================
// sram_cut.sv : memory wrappers with free read data
// ============================================================================

// Bodies are empty on purpose. The proof script marks both modules as black
// boxes and cuts their outputs, so every read returns a free value.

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
endmodule

module sram_1p_64x28 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);
endmodule
