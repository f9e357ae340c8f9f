// =============================================================================
// RM_IHPSG13_2P_512x32_c2_bm_bist.sv    Frame buffer SRAM model with stuck-at faults
// =============================================================================

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output wire  [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output wire  [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // Port A is the array's first port, whose clock times the faults.
  sram_array_model #(
    .WIDTH      (32),
    .PORTS      (2),
    .MAX_FAULTS (8)
  ) u_array (
    .clock              ({B_CLK, A_CLK}),
    .memory_enable      ({B_MEN, A_MEN}),
    .write_enable       ({B_WEN, A_WEN}),
    .read_enable        ({B_REN, A_REN}),
    .address            ({B_ADDR, A_ADDR}),
    .data_in            ({B_DIN, A_DIN}),
    .delay              ({B_DLY, A_DLY}),
    .data_out           ({B_DOUT, A_DOUT}),
    .bit_mask           ({B_BM, A_BM}),
    .bist_clock         ({B_BIST_CLK, A_BIST_CLK}),
    .bist_mode          ({B_BIST_EN, A_BIST_EN}),
    .bist_memory_enable ({B_BIST_MEN, A_BIST_MEN}),
    .bist_write_enable  ({B_BIST_WEN, A_BIST_WEN}),
    .bist_read_enable   ({B_BIST_REN, A_BIST_REN}),
    .bist_address       ({B_BIST_ADDR, A_BIST_ADDR}),
    .bist_data_in       ({B_BIST_DIN, A_BIST_DIN}),
    .bist_bit_mask      ({B_BIST_BM, A_BIST_BM})
  );

endmodule
