// =============================================================================
// scan_shift_top_tb.sv    Top scan chains shifted after TAP scan entry
// =============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int         CHAINS       = 36;
  localparam int         MAX_CYCLES   = 8192;
  localparam real        PERIOD       = 40.0;
  localparam real        TCK_PERIOD   = 50.0;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;

  logic              clk;
  logic              tck;
  logic              tms;
  logic              tdi;
  logic              trst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               tdo;
  wire               ul_valid;
  wire  [63:0]       ul_data;

  roi_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .link0_valid  (1'b0),
    .link0_data   (40'd0),
    .link1_valid  (1'b0),
    .link1_data   (40'd0),
    .link2_valid  (1'b0),
    .link2_data   (40'd0),
    .link3_valid  (1'b0),
    .link3_data   (40'd0),
    .link4_valid  (1'b0),
    .link4_data   (40'd0),
    .link5_valid  (1'b0),
    .link5_data   (40'd0),
    .link6_valid  (1'b0),
    .link6_data   (40'd0),
    .link7_valid  (1'b0),
    .link7_data   (40'd0),
    .link8_valid  (1'b0),
    .link8_data   (40'd0),
    .link9_valid  (1'b0),
    .link9_data   (40'd0),
    .link10_valid (1'b0),
    .link10_data  (40'd0),
    .link11_valid (1'b0),
    .link11_data  (40'd0),
    .link12_valid (1'b0),
    .link12_data  (40'd0),
    .link13_valid (1'b0),
    .link13_data  (40'd0),
    .link14_valid (1'b0),
    .link14_data  (40'd0),
    .link15_valid (1'b0),
    .link15_data  (40'd0),
    .dl_valid     (1'b0),
    .dl_data      (16'd0),
    .ul_valid     (ul_valid),
    .ul_data      (ul_data),
    .ul_ready     (1'b1),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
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

  task load_ir(input logic [3:0] code);
    logic       unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0101) begin
      $display("NETSIM FAIL Capture-IR gave %b on tdo, 0101 expected", captured);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scan entry and shift
  // ---------------------------------------------------------------------------
  // SCAN_MODE is loaded with clk stopped. scan_in changes in the low phase, and
  // scan_out is read late in the low phase, while the last lockup latch is open.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  int                cycles;
  logic              unused;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles > MAX_CYCLES) begin
      $display("NETSIM FAIL needs +pattern=FILE and +cycles=N up to %0d", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    clk     = 1'b0;
    tck     = 1'b0;
    tms     = 1'b1;
    tdi     = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    trst_n  = 1'b0;
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    load_ir(IR_SCAN_MODE);
    #(TCK_PERIOD);

    scan_en = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      scan_in = pattern[k];
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 8);
      $display("S %0d %b", k, scan_out);
      #(PERIOD / 8);
    end
    $display("NETSIM DONE");
    $finish;
  end

endmodule
