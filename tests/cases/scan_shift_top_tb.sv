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
    .start    (scan_en),
    .clk      (clk),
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
  // SCAN_MODE is loaded with clk stopped, and the shift starts with scan_en.
  logic unused;

  initial begin
    tck     = 1'b0;
    tms     = 1'b1;
    tdi     = 1'b0;
    scan_en = 1'b0;
    trst_n  = 1'b0;
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    load_ir(IR_SCAN_MODE);
    #(TCK_PERIOD);
    scan_en = 1'b1;
  end

endmodule
