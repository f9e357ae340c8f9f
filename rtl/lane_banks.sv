// =============================================================================
// lane_banks.sv    Four hit banks with registered read data
// =============================================================================

module lane_banks
  import roi_pkg::*;
(
  input  logic                          clk,

  // binner writes
  input  logic [BANKS-1:0]              wr_en,
  input  logic [BANKS*BANK_ADDR_W-1:0]  wr_addr,
  input  logic [BANKS*STORE_W-1:0]      wr_data,

  // readout reads
  input  logic [BANKS-1:0]              rd_en,
  input  logic [BANKS*BANK_ADDR_W-1:0]  rd_addr,
  output logic [BANKS*STORE_W-1:0]      rd_data,

  // BIST, all banks in parallel
  input  logic                          bist_en,
  input  logic                          bist_men,
  input  logic                          bist_wen,
  input  logic                          bist_ren,
  input  logic [BANK_ADDR_W-1:0]        bist_addr,
  input  logic                          bist_data_one
);

  logic [STORE_W-1:0] macro_dout [BANKS];
  logic [STORE_W-1:0] bist_din;

  assign bist_din = {STORE_W{bist_data_one}};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                   access;
    logic [BANK_ADDR_W-1:0] address;

    // a write wins over a read of the same bank
    assign access  = wr_en[b] || rd_en[b];
    assign address = wr_en[b] ? wr_addr[b*BANK_ADDR_W +: BANK_ADDR_W]
                              : rd_addr[b*BANK_ADDR_W +: BANK_ADDR_W];

    sram_sp_512x64 u_sram (
      .clk       (clk),
      .men       (access),
      .wen       (wr_en[b]),
      .ren       (rd_en[b] && !wr_en[b]),
      .addr      (address),
      .din       (wr_data[b*STORE_W +: STORE_W]),
      .dout      (macro_dout[b]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    // read data register, placed at the macro
    always_ff @(posedge clk) begin
      rd_data[b*STORE_W +: STORE_W] <= macro_dout[b];
    end
  end

endmodule
