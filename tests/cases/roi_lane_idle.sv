// =============================================================================
// roi_lane_idle.sv    Lane with idle links and table for netlist benches
// =============================================================================

module roi_lane_idle (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  lane_id,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output wire  [7:0]  scan_out,
  output wire         tbl_applied,
  output wire         out_valid,
  output wire         out_hit,
  output wire         out_end,
  output wire  [63:0] out_data,
  output wire  [7:0]  out_end_info,
  output wire         bist_done,
  output wire  [3:0]  bist_fail
);

  roi_lane u_lane (
    .clk              (clk),
    .rst              (rst),
    .lane_id          (lane_id),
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
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
