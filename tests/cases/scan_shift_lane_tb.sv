// =============================================================================
// scan_shift_lane_tb.sv    Lane scan chains shifted at 25 MHz
// =============================================================================

`timescale 1ns/1ps

module scan_shift_lane_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic              clk;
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

  roi_lane_idle dut (.*, .rst (1'b0), .lane_id (2'd0), .test_mode (1'b1), .scan_en (1'b1));

  scan_shifter #(
    .CHAINS (CHAINS),
    .PERIOD (PERIOD)
  ) u_shifter (
    .start    (1'b1),
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
