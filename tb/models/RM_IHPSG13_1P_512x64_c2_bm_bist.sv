// =============================================================================
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv    Bank SRAM model with stuck-at faults
// =============================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output wire  [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // The fault tables number the banks alone, so only this model reads them.
  sram_array_model #(
    .WIDTH       (64),
    .PORTS       (1),
    .MAX_FAULTS  (128),
    .FAULT_TABLE (1'b1)
  ) u_array (
    .clock              (A_CLK),
    .memory_enable      (A_MEN),
    .write_enable       (A_WEN),
    .read_enable        (A_REN),
    .address            (A_ADDR),
    .data_in            (A_DIN),
    .delay              (A_DLY),
    .data_out           (A_DOUT),
    .bit_mask           (A_BM),
    .bist_clock         (A_BIST_CLK),
    .bist_mode          (A_BIST_EN),
    .bist_memory_enable (A_BIST_MEN),
    .bist_write_enable  (A_BIST_WEN),
    .bist_read_enable   (A_BIST_REN),
    .bist_address       (A_BIST_ADDR),
    .bist_data_in       (A_BIST_DIN),
    .bist_bit_mask      (A_BIST_BM)
  );

endmodule
