// =============================================================================
// scan_shift_top_tb.sv    Top scan chains shifted after TAP scan entry
// =============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int         CHAINS       = 36;
  localparam real        PERIOD       = 40.0;
  localparam real        TCK_PERIOD   = 50.0;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;

  logic              clk;
  logic              tck;
  logic              tms;
  logic              tdi;
  logic              trst_n;
  logic              scan_en;
  logic              entered;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               tdo;
  wire               ul_valid;
  wire  [63:0]       ul_data;

  roi_top_idle dut (.*, .rst_n (1'b1));

  scan_shifter #(
    .CHAINS (CHAINS),
    .PERIOD (PERIOD)
  ) u_shifter (
    .start    (entered),
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------
  task tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2);
    tck = 1'b1;
    tdo_value = tdo;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  task fail(input string message);
    $display("NETSIM FAIL %s", message);
  endtask

  `include "tap_load_ir.svh"

  // ---------------------------------------------------------------------------
  // Scan entry
  // ---------------------------------------------------------------------------
  // SCAN_MODE is loaded with clk stopped, and the shifter starts after it.
  logic unused;

  initial begin
    tck     = 1'b0;
    tms     = 1'b1;
    tdi     = 1'b0;
    entered = 1'b0;
    trst_n  = 1'b0;
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    load_ir(IR_SCAN_MODE);
    #(TCK_PERIOD);
    entered = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // SRAM pins
  // ---------------------------------------------------------------------------
  `define BANK_MONITOR(INSTANCE, LABEL, MACRO) \
    sram_port_monitor #(.NAME (LABEL), .WIDTH (64)) INSTANCE ( \
      .clk (clk), .scan_en (scan_en), \
      .men (MACRO .A_MEN), .wen (MACRO .A_WEN), .ren (MACRO .A_REN), \
      .bist_en (MACRO .A_BIST_EN), .bist_men (MACRO .A_BIST_MEN), \
      .bist_wen (MACRO .A_BIST_WEN), .bist_ren (MACRO .A_BIST_REN), \
      .dout (MACRO .A_DOUT));

  // port A writes and port B reads, so only B_DOUT reaches flops
  `define BUFFER_MONITOR(INSTANCE, LABEL, MACRO, PORT, SEEN) \
    sram_port_monitor #(.NAME (LABEL), .WIDTH (32), .OBSERVED (SEEN)) INSTANCE ( \
      .clk (clk), .scan_en (scan_en), \
      .men (MACRO .PORT``_MEN), .wen (MACRO .PORT``_WEN), .ren (MACRO .PORT``_REN), \
      .bist_en (MACRO .PORT``_BIST_EN), .bist_men (MACRO .PORT``_BIST_MEN), \
      .bist_wen (MACRO .PORT``_BIST_WEN), .bist_ren (MACRO .PORT``_BIST_REN), \
      .dout (MACRO .PORT``_DOUT));

  `BANK_MONITOR(u_lane0_bank0, "lane0.bank0", dut.u_top.u_lane0.\u_banks/g_bank[0].u_sram/u_macro )
  `BANK_MONITOR(u_lane0_bank1, "lane0.bank1", dut.u_top.u_lane0.\u_banks/g_bank[1].u_sram/u_macro )
  `BANK_MONITOR(u_lane0_bank2, "lane0.bank2", dut.u_top.u_lane0.\u_banks/g_bank[2].u_sram/u_macro )
  `BANK_MONITOR(u_lane0_bank3, "lane0.bank3", dut.u_top.u_lane0.\u_banks/g_bank[3].u_sram/u_macro )
  `BANK_MONITOR(u_lane1_bank0, "lane1.bank0", dut.u_top.u_lane1.\u_banks/g_bank[0].u_sram/u_macro )
  `BANK_MONITOR(u_lane1_bank1, "lane1.bank1", dut.u_top.u_lane1.\u_banks/g_bank[1].u_sram/u_macro )
  `BANK_MONITOR(u_lane1_bank2, "lane1.bank2", dut.u_top.u_lane1.\u_banks/g_bank[2].u_sram/u_macro )
  `BANK_MONITOR(u_lane1_bank3, "lane1.bank3", dut.u_top.u_lane1.\u_banks/g_bank[3].u_sram/u_macro )
  `BANK_MONITOR(u_lane2_bank0, "lane2.bank0", dut.u_top.u_lane2.\u_banks/g_bank[0].u_sram/u_macro )
  `BANK_MONITOR(u_lane2_bank1, "lane2.bank1", dut.u_top.u_lane2.\u_banks/g_bank[1].u_sram/u_macro )
  `BANK_MONITOR(u_lane2_bank2, "lane2.bank2", dut.u_top.u_lane2.\u_banks/g_bank[2].u_sram/u_macro )
  `BANK_MONITOR(u_lane2_bank3, "lane2.bank3", dut.u_top.u_lane2.\u_banks/g_bank[3].u_sram/u_macro )
  `BANK_MONITOR(u_lane3_bank0, "lane3.bank0", dut.u_top.u_lane3.\u_banks/g_bank[0].u_sram/u_macro )
  `BANK_MONITOR(u_lane3_bank1, "lane3.bank1", dut.u_top.u_lane3.\u_banks/g_bank[1].u_sram/u_macro )
  `BANK_MONITOR(u_lane3_bank2, "lane3.bank2", dut.u_top.u_lane3.\u_banks/g_bank[2].u_sram/u_macro )
  `BANK_MONITOR(u_lane3_bank3, "lane3.bank3", dut.u_top.u_lane3.\u_banks/g_bank[3].u_sram/u_macro )

  `BUFFER_MONITOR(u_half0_a, "half0.A", dut.u_top.\u_frame_buf/g_half[0].u_sram/u_macro , A, 1'b0)
  `BUFFER_MONITOR(u_half0_b, "half0.B", dut.u_top.\u_frame_buf/g_half[0].u_sram/u_macro , B, 1'b1)
  `BUFFER_MONITOR(u_half1_a, "half1.A", dut.u_top.\u_frame_buf/g_half[1].u_sram/u_macro , A, 1'b0)
  `BUFFER_MONITOR(u_half1_b, "half1.B", dut.u_top.\u_frame_buf/g_half[1].u_sram/u_macro , B, 1'b1)

  `undef BANK_MONITOR
  `undef BUFFER_MONITOR

endmodule
