// =============================================================================
// roi_lane.sv    Lane partition: four links to ordered ROI hits
// =============================================================================

module roi_lane
  import roi_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [1:0]                           lane_id,

  // links
  input  logic [LINKS_PER_LANE-1:0]            link_valid,
  input  logic [LINKS_PER_LANE*HIT_W-1:0]      link_data,

  // time base
  input  logic [TICK_W-1:0]                    tb_tick,
  input  logic [SLICE_W-1:0]                   tb_slice,
  input  logic [OFFSET_W-1:0]                  tb_offset,
  input  logic                                 tb_set,

  // table and configuration
  input  logic                                 tbl_write,
  input  logic [1:0]                           tbl_lane,
  input  logic [WINDOW_INDEX_W-1:0]            tbl_window,
  input  logic [WINDOW_W-1:0]                  tbl_data,
  input  logic                                 tbl_commit,
  input  logic [SLICE_W-1:0]                   tbl_commit_slice,
  output logic                                 tbl_applied,
  input  logic [LINKS_PER_LANE-1:0]            cfg_link_enable,
  input  logic                                 cfg_roi_bypass,

  // hits and slice ends to the top
  output logic                                 out_valid,
  output logic                                 out_hit,
  output logic                                 out_end,
  output logic [WORD_W-1:0]                    out_data,
  output logic [END_W-1:0]                     out_end_info,
  input  logic                                 out_ready,

  // memory BIST
  input  logic                                 bist_run,
  output logic                                 bist_done,
  output logic [BANKS-1:0]                     bist_fail,

  // scan
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic [LANE_CHAINS-1:0]               scan_in,
  output logic [LANE_CHAINS-1:0]               scan_out
);

endmodule
