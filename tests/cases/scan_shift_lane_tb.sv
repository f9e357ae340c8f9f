// =============================================================================
// scan_shift_lane_tb.sv    Lane scan chains shifted at 25 MHz
// =============================================================================

`timescale 1ns/1ps

module scan_shift_lane_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               tbl_applied;
  wire               out_valid;
  wire               out_hit;
  wire               out_end;
  wire  [63:0]       out_data;
  wire  [7:0]        out_end_info;
  wire               bist_done;
  wire  [3:0]        bist_fail;

  roi_lane_idle dut (.*, .rst (1'b0), .lane_id (2'd0), .test_mode (1'b1));

  scan_shifter #(
    .CHAINS (CHAINS),
    .PERIOD (PERIOD)
  ) u_shifter (
    .start    (1'b1),
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bank pins
  // ---------------------------------------------------------------------------
  `define BANK_MONITOR(INSTANCE, LABEL, MACRO) \
    sram_port_monitor #(.NAME (LABEL), .WIDTH (64)) INSTANCE ( \
      .clk (clk), .scan_en (scan_en), \
      .men (MACRO .A_MEN), .wen (MACRO .A_WEN), .ren (MACRO .A_REN), \
      .bist_en (MACRO .A_BIST_EN), .bist_men (MACRO .A_BIST_MEN), \
      .bist_wen (MACRO .A_BIST_WEN), .bist_ren (MACRO .A_BIST_REN), \
      .dout (MACRO .A_DOUT));

  `BANK_MONITOR(u_bank0, "bank0", dut.u_lane.\u_banks/g_bank[0].u_sram/u_macro )
  `BANK_MONITOR(u_bank1, "bank1", dut.u_lane.\u_banks/g_bank[1].u_sram/u_macro )
  `BANK_MONITOR(u_bank2, "bank2", dut.u_lane.\u_banks/g_bank[2].u_sram/u_macro )
  `BANK_MONITOR(u_bank3, "bank3", dut.u_lane.\u_banks/g_bank[3].u_sram/u_macro )

  `undef BANK_MONITOR

endmodule
