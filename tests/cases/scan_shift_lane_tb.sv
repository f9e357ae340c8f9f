// =============================================================================
// scan_shift_lane_tb.sv    Lane scan chains shifted at 25 MHz
// =============================================================================

`timescale 1ns/1ps

module scan_shift_lane_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_CYCLES = 8192;
  localparam real PERIOD     = 40.0;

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

  roi_lane dut (
    .clk              (clk),
    .rst              (1'b0),
    .lane_id          (2'd0),
    .link_valid       (4'd0),
    .link_data        (160'd0),
    .tb_tick          (27'd0),
    .tb_slice         (20'd0),
    .tb_offset        (6'd0),
    .tb_set           (1'b0),
    .tbl_write        (1'b0),
    .tbl_lane         (2'd0),
    .tbl_window       (4'd0),
    .tbl_data         (83'd0),
    .tbl_commit       (1'b0),
    .tbl_commit_slice (20'd0),
    .tbl_applied      (tbl_applied),
    .cfg_link_enable  (4'hF),
    .cfg_roi_bypass   (1'b0),
    .out_valid        (out_valid),
    .out_hit          (out_hit),
    .out_end          (out_end),
    .out_data         (out_data),
    .out_end_info     (out_end_info),
    .out_ready        (1'b1),
    .bist_run         (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // scan_in changes in the low phase, and scan_out is read late in the low
  // phase, while the chain's last lockup latch is open.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  int                cycles;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles > MAX_CYCLES) begin
      $display("NETSIM FAIL needs +pattern=FILE and +cycles=N up to %0d", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    clk     = 1'b0;
    scan_in = '0;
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
