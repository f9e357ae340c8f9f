// =============================================================================
// roi_top.sv    Pantino-ROI hit concentrator top level
// =============================================================================

module roi_top
  import roi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // links, lane L owns links 4L to 4L+3
  input  logic                 link0_valid,
  input  logic [HIT_W-1:0]     link0_data,
  input  logic                 link1_valid,
  input  logic [HIT_W-1:0]     link1_data,
  input  logic                 link2_valid,
  input  logic [HIT_W-1:0]     link2_data,
  input  logic                 link3_valid,
  input  logic [HIT_W-1:0]     link3_data,
  input  logic                 link4_valid,
  input  logic [HIT_W-1:0]     link4_data,
  input  logic                 link5_valid,
  input  logic [HIT_W-1:0]     link5_data,
  input  logic                 link6_valid,
  input  logic [HIT_W-1:0]     link6_data,
  input  logic                 link7_valid,
  input  logic [HIT_W-1:0]     link7_data,
  input  logic                 link8_valid,
  input  logic [HIT_W-1:0]     link8_data,
  input  logic                 link9_valid,
  input  logic [HIT_W-1:0]     link9_data,
  input  logic                 link10_valid,
  input  logic [HIT_W-1:0]     link10_data,
  input  logic                 link11_valid,
  input  logic [HIT_W-1:0]     link11_data,
  input  logic                 link12_valid,
  input  logic [HIT_W-1:0]     link12_data,
  input  logic                 link13_valid,
  input  logic [HIT_W-1:0]     link13_data,
  input  logic                 link14_valid,
  input  logic [HIT_W-1:0]     link14_data,
  input  logic                 link15_valid,
  input  logic [HIT_W-1:0]     link15_data,

  // downlink
  input  logic                 dl_valid,
  input  logic [15:0]          dl_data,

  // uplink
  output logic                 ul_valid,
  output logic [WORD_W-1:0]    ul_data,
  input  logic                 ul_ready,

  // TAP
  input  logic                 tck,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,
  input  logic                 trst_n,

  // scan
  input  logic                 scan_en,
  input  logic [CHAINS-1:0]    scan_in,
  output logic [CHAINS-1:0]    scan_out
);

  // ---------------------------------------------------------------------------
  // Link buses, link 4L at the low bits of lane L
  // ---------------------------------------------------------------------------
  logic [LINKS-1:0]       link_valid;
  logic [LINKS*HIT_W-1:0] link_data;

  assign link_valid = {link15_valid, link14_valid, link13_valid, link12_valid,
                       link11_valid, link10_valid, link9_valid,  link8_valid,
                       link7_valid,  link6_valid,  link5_valid,  link4_valid,
                       link3_valid,  link2_valid,  link1_valid,  link0_valid};

  assign link_data  = {link15_data, link14_data, link13_data, link12_data,
                       link11_data, link10_data, link9_data,  link8_data,
                       link7_data,  link6_data,  link5_data,  link4_data,
                       link3_data,  link2_data,  link1_data,  link0_data};

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic             rst;
  logic             rst_func;
  logic             lane_settle;
  logic [LANES-1:0] lane_rst;
  logic             bist_hold;

  top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_hold   (bist_hold),
    .rst         (rst),
    .rst_func    (rst_func),
    .lane_settle (lane_settle),
    .lane_rst    (lane_rst)
  );

  // ---------------------------------------------------------------------------
  // Downlink
  // ---------------------------------------------------------------------------
  logic                      window_write;
  logic                      commit;
  logic                      time_set;
  logic                      config_write;
  logic                      decode_error;
  logic [1:0]                window_lane;
  logic [WINDOW_INDEX_W-1:0] window_index;
  window_t                   window_data;
  logic [SLICE_W-1:0]        commit_slice;
  logic [TICK_W-1:0]         time_tick;
  logic [SLICE_W-1:0]        time_slice;
  logic [OFFSET_W-1:0]       time_offset;
  logic [LINKS-1:0]          config_link_enable;
  logic                      config_roi_bypass;

  top_downlink u_downlink (
    .clk                (clk),
    .rst                (rst_func),
    .dl_valid           (dl_valid),
    .dl_data            (dl_data),
    .window_write       (window_write),
    .commit             (commit),
    .time_set           (time_set),
    .config_write       (config_write),
    .error              (decode_error),
    .window_lane        (window_lane),
    .window_index       (window_index),
    .window_data        (window_data),
    .commit_slice       (commit_slice),
    .time_tick          (time_tick),
    .time_slice         (time_slice),
    .time_offset        (time_offset),
    .config_link_enable (config_link_enable),
    .config_roi_bypass  (config_roi_bypass)
  );

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------
  logic [TICK_W-1:0]   tb_tick;
  logic [SLICE_W-1:0]  tb_slice;
  logic [OFFSET_W-1:0] tb_offset;
  logic                tb_set;

  top_timebase u_timebase (
    .clk        (clk),
    .rst        (rst_func),
    .set        (time_set),
    .set_tick   (time_tick),
    .set_slice  (time_slice),
    .set_offset (time_offset),
    .tb_tick    (tb_tick),
    .tb_slice   (tb_slice),
    .tb_offset  (tb_offset),
    .tb_set     (tb_set)
  );

  // ---------------------------------------------------------------------------
  // Table and configuration broadcast
  // ---------------------------------------------------------------------------
  logic                      tbl_write;
  logic [1:0]                tbl_lane;
  logic [WINDOW_INDEX_W-1:0] tbl_window;
  window_t                   tbl_data;
  logic                      tbl_commit;
  logic [SLICE_W-1:0]        tbl_commit_slice;
  logic [LINKS-1:0]          cfg_link_enable;
  logic                      cfg_roi_bypass;
  logic [LANES-1:0]          lane_applied;
  logic                      error_take;
  logic                      downlink_error;

  top_roi_bcast u_roi_bcast (
    .clk                (clk),
    .rst                (rst_func),
    .window_write       (window_write),
    .window_lane        (window_lane),
    .window_index       (window_index),
    .window_data        (window_data),
    .commit             (commit),
    .commit_slice       (commit_slice),
    .config_write       (config_write),
    .config_link_enable (config_link_enable),
    .config_roi_bypass  (config_roi_bypass),
    .decode_error       (decode_error),
    .tbl_write          (tbl_write),
    .tbl_lane           (tbl_lane),
    .tbl_window         (tbl_window),
    .tbl_data           (tbl_data),
    .tbl_commit         (tbl_commit),
    .tbl_commit_slice   (tbl_commit_slice),
    .cfg_link_enable    (cfg_link_enable),
    .cfg_roi_bypass     (cfg_roi_bypass),
    .lane_settle        (lane_settle),
    .lane_applied       (lane_applied),
    .error_take         (error_take),
    .downlink_error     (downlink_error)
  );

  // ---------------------------------------------------------------------------
  // TAP and BIST
  // ---------------------------------------------------------------------------
  logic                        test_mode;
  logic                        bist_request;
  logic                        status_done;
  logic                        status_pass;
  logic [MACROS-1:0]           status_fail;
  logic [LANES-1:0]            lane_bist_run;
  logic [LANES-1:0]            lane_bist_done;
  logic [LANES-1:0][BANKS-1:0] lane_bist_fail;
  logic                        fb_bist_en;
  logic                        fb_mem_en;
  logic                        fb_write;
  logic                        fb_read;
  logic [8:0]                  fb_address;
  logic                        fb_data_one;
  logic [WORD_W-1:0]           frame_read_data;

  top_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .bist_run    (bist_request),
    .status_done (status_done),
    .status_pass (status_pass),
    .status_fail (status_fail)
  );

  top_bist u_bist (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .bist_request   (bist_request),
    .bist_hold      (bist_hold),
    .lane_bist_run  (lane_bist_run),
    .lane_bist_done (lane_bist_done),
    .lane_bist_fail (lane_bist_fail),
    .fb_bist_en     (fb_bist_en),
    .fb_mem_en      (fb_mem_en),
    .fb_write       (fb_write),
    .fb_read        (fb_read),
    .fb_address     (fb_address),
    .fb_data_one    (fb_data_one),
    .fb_read_data   (frame_read_data),
    .status_done    (status_done),
    .status_pass    (status_pass),
    .status_fail    (status_fail)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0]             lane_hit;
  logic [LANES-1:0]             lane_end;
  logic [LANES-1:0][WORD_W-1:0] lane_data;
  logic [LANES-1:0][END_W-1:0]  lane_end_info;
  logic [LANES-1:0]             lane_ready;

  roi_lane u_lane0 (
    .clk              (clk),
    .rst              (lane_rst[0]),
    .lane_id          (2'd0),
    .link_valid       (link_valid[0*LINKS_PER_LANE +: LINKS_PER_LANE]),
    .link_data        (link_data[0*LINKS_PER_LANE*HIT_W +: LINKS_PER_LANE*HIT_W]),
    .tb_tick          (tb_tick),
    .tb_slice         (tb_slice),
    .tb_offset        (tb_offset),
    .tb_set           (tb_set),
    .tbl_write        (tbl_write),
    .tbl_lane         (tbl_lane),
    .tbl_window       (tbl_window),
    .tbl_data         (tbl_data),
    .tbl_commit       (tbl_commit),
    .tbl_commit_slice (tbl_commit_slice),
    .tbl_applied      (lane_applied[0]),
    .cfg_link_enable  (cfg_link_enable[0*LINKS_PER_LANE +: LINKS_PER_LANE]),
    .cfg_roi_bypass   (cfg_roi_bypass),
    .out_valid        (lane_valid[0]),
    .out_hit          (lane_hit[0]),
    .out_end          (lane_end[0]),
    .out_data         (lane_data[0]),
    .out_end_info     (lane_end_info[0]),
    .out_ready        (lane_ready[0]),
    .bist_run         (lane_bist_run[0]),
    .bist_done        (lane_bist_done[0]),
    .bist_fail        (lane_bist_fail[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out         (scan_out[0*LANE_CHAINS +: LANE_CHAINS])
  );

  roi_lane u_lane1 (
    .clk              (clk),
    .rst              (lane_rst[1]),
    .lane_id          (2'd1),
    .link_valid       (link_valid[1*LINKS_PER_LANE +: LINKS_PER_LANE]),
    .link_data        (link_data[1*LINKS_PER_LANE*HIT_W +: LINKS_PER_LANE*HIT_W]),
    .tb_tick          (tb_tick),
    .tb_slice         (tb_slice),
    .tb_offset        (tb_offset),
    .tb_set           (tb_set),
    .tbl_write        (tbl_write),
    .tbl_lane         (tbl_lane),
    .tbl_window       (tbl_window),
    .tbl_data         (tbl_data),
    .tbl_commit       (tbl_commit),
    .tbl_commit_slice (tbl_commit_slice),
    .tbl_applied      (lane_applied[1]),
    .cfg_link_enable  (cfg_link_enable[1*LINKS_PER_LANE +: LINKS_PER_LANE]),
    .cfg_roi_bypass   (cfg_roi_bypass),
    .out_valid        (lane_valid[1]),
    .out_hit          (lane_hit[1]),
    .out_end          (lane_end[1]),
    .out_data         (lane_data[1]),
    .out_end_info     (lane_end_info[1]),
    .out_ready        (lane_ready[1]),
    .bist_run         (lane_bist_run[1]),
    .bist_done        (lane_bist_done[1]),
    .bist_fail        (lane_bist_fail[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out         (scan_out[1*LANE_CHAINS +: LANE_CHAINS])
  );

  roi_lane u_lane2 (
    .clk              (clk),
    .rst              (lane_rst[2]),
    .lane_id          (2'd2),
    .link_valid       (link_valid[2*LINKS_PER_LANE +: LINKS_PER_LANE]),
    .link_data        (link_data[2*LINKS_PER_LANE*HIT_W +: LINKS_PER_LANE*HIT_W]),
    .tb_tick          (tb_tick),
    .tb_slice         (tb_slice),
    .tb_offset        (tb_offset),
    .tb_set           (tb_set),
    .tbl_write        (tbl_write),
    .tbl_lane         (tbl_lane),
    .tbl_window       (tbl_window),
    .tbl_data         (tbl_data),
    .tbl_commit       (tbl_commit),
    .tbl_commit_slice (tbl_commit_slice),
    .tbl_applied      (lane_applied[2]),
    .cfg_link_enable  (cfg_link_enable[2*LINKS_PER_LANE +: LINKS_PER_LANE]),
    .cfg_roi_bypass   (cfg_roi_bypass),
    .out_valid        (lane_valid[2]),
    .out_hit          (lane_hit[2]),
    .out_end          (lane_end[2]),
    .out_data         (lane_data[2]),
    .out_end_info     (lane_end_info[2]),
    .out_ready        (lane_ready[2]),
    .bist_run         (lane_bist_run[2]),
    .bist_done        (lane_bist_done[2]),
    .bist_fail        (lane_bist_fail[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out         (scan_out[2*LANE_CHAINS +: LANE_CHAINS])
  );

  roi_lane u_lane3 (
    .clk              (clk),
    .rst              (lane_rst[3]),
    .lane_id          (2'd3),
    .link_valid       (link_valid[3*LINKS_PER_LANE +: LINKS_PER_LANE]),
    .link_data        (link_data[3*LINKS_PER_LANE*HIT_W +: LINKS_PER_LANE*HIT_W]),
    .tb_tick          (tb_tick),
    .tb_slice         (tb_slice),
    .tb_offset        (tb_offset),
    .tb_set           (tb_set),
    .tbl_write        (tbl_write),
    .tbl_lane         (tbl_lane),
    .tbl_window       (tbl_window),
    .tbl_data         (tbl_data),
    .tbl_commit       (tbl_commit),
    .tbl_commit_slice (tbl_commit_slice),
    .tbl_applied      (lane_applied[3]),
    .cfg_link_enable  (cfg_link_enable[3*LINKS_PER_LANE +: LINKS_PER_LANE]),
    .cfg_roi_bypass   (cfg_roi_bypass),
    .out_valid        (lane_valid[3]),
    .out_hit          (lane_hit[3]),
    .out_end          (lane_end[3]),
    .out_data         (lane_data[3]),
    .out_end_info     (lane_end_info[3]),
    .out_ready        (lane_ready[3]),
    .bist_run         (lane_bist_run[3]),
    .bist_done        (lane_bist_done[3]),
    .bist_fail        (lane_bist_fail[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out         (scan_out[3*LANE_CHAINS +: LANE_CHAINS])
  );

  // ---------------------------------------------------------------------------
  // Frame build, frame buffer and uplink
  // ---------------------------------------------------------------------------
  localparam int RING_COUNT_W = $clog2(FRAME_RING_WORDS) + 1;

  logic                               ring_write_enable;
  logic [8:0]                         ring_write_address;
  logic [WORD_W-1:0]                  ring_write_data;
  logic [LANES-1:0]                   end_available;
  logic [LANES-1:0][RING_COUNT_W-1:0] end_count;
  logic [LANES-1:0][END_W-1:0]        end_info;
  logic                               end_pop;
  logic [LANES-1:0][RING_COUNT_W-1:0] read_pointer;
  logic                               frame_busy;
  logic                               flush_block;
  logic                               discard;
  logic [SLICE_W-1:0]                 restart_slice;
  logic                               frame_read_enable;
  logic [8:0]                         frame_read_address;

  top_frame_build u_frame_build (
    .clk           (clk),
    .rst           (rst_func),
    .lane_settle   (lane_settle),
    .lane_valid    (lane_valid),
    .lane_hit      (lane_hit),
    .lane_end      (lane_end),
    .lane_data     (lane_data),
    .lane_end_info (lane_end_info),
    .lane_ready    (lane_ready),
    .time_set      (time_set),
    .time_slice    (time_slice),
    .write_enable  (ring_write_enable),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .end_available (end_available),
    .end_count     (end_count),
    .end_info      (end_info),
    .end_pop       (end_pop),
    .read_pointer  (read_pointer),
    .frame_busy    (frame_busy),
    .flush_block   (flush_block),
    .discard       (discard),
    .restart_slice (restart_slice)
  );

  top_frame_buf u_frame_buf (
    .clk           (clk),
    .write_enable  (ring_write_enable),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .read_enable   (frame_read_enable),
    .read_address  (frame_read_address),
    .read_data     (frame_read_data),
    .bist_en       (fb_bist_en),
    .bist_mem_en   (fb_mem_en),
    .bist_write    (fb_write),
    .bist_read     (fb_read),
    .bist_address  (fb_address),
    .bist_data_one (fb_data_one)
  );

  top_uplink u_uplink (
    .clk            (clk),
    .rst            (rst_func),
    .end_available  (end_available),
    .end_count      (end_count),
    .end_info       (end_info),
    .end_pop        (end_pop),
    .read_pointer   (read_pointer),
    .read_enable    (frame_read_enable),
    .read_address   (frame_read_address),
    .read_data      (frame_read_data),
    .flush_block    (flush_block),
    .discard        (discard),
    .restart_slice  (restart_slice),
    .frame_busy     (frame_busy),
    .downlink_error (downlink_error),
    .error_take     (error_take),
    .ul_valid       (ul_valid),
    .ul_data        (ul_data),
    .ul_ready       (ul_ready)
  );

  // ---------------------------------------------------------------------------
  // Top scan chains, stitched at scan insertion
  // ---------------------------------------------------------------------------
  assign scan_out[LANES*LANE_CHAINS +: TOP_CHAINS] = '0;

endmodule
