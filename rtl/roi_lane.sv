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

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic [TICK_W-1:0]         tick_pin;
  logic [SLICE_W-1:0]        slice_pin;
  logic [OFFSET_W-1:0]       offset_pin;
  logic                      time_set_pin;
  logic [TICK_W-1:0]         tick;
  logic [SLICE_W-1:0]        slice;
  logic [OFFSET_W-1:0]       offset;
  logic                      time_set;
  logic [1:0]                lane_number;
  logic                      table_write;
  logic [1:0]                table_lane;
  logic [WINDOW_INDEX_W-1:0] table_window;
  logic [WINDOW_W-1:0]       table_data;
  logic                      table_commit;
  logic [SLICE_W-1:0]        table_commit_slice;
  logic [LINKS_PER_LANE-1:0] link_enable;
  logic                      roi_bypass;
  logic                      bist_running;
  logic                      func_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      time_set_pin <= 1'b0;
      time_set     <= 1'b0;
      table_write  <= 1'b0;
      table_commit <= 1'b0;
      bist_running <= 1'b0;
    end else begin
      time_set_pin <= tb_set;
      time_set     <= time_set_pin;
      table_write  <= tbl_write;
      table_commit <= tbl_commit;
      bist_running <= bist_run;
    end
  end

  // The time base is registered twice, once at the pins and once beside the
  // binner 1.3 mm away. The top sends it one cycle early to make up for it.
  always_ff @(posedge clk) begin
    tick_pin           <= tb_tick;
    slice_pin          <= tb_slice;
    offset_pin         <= tb_offset;
    tick               <= tick_pin;
    slice              <= slice_pin;
    offset             <= offset_pin;
    lane_number        <= lane_id;
    table_lane         <= tbl_lane;
    table_window       <= tbl_window;
    table_data         <= tbl_data;
    table_commit_slice <= tbl_commit_slice;
    link_enable        <= cfg_link_enable;
    roi_bypass         <= cfg_roi_bypass;
    func_rst           <= rst || bist_run;
  end

  // ---------------------------------------------------------------------------
  // Ingest and binning
  // ---------------------------------------------------------------------------
  logic                         merge_valid;
  logic [HIT_W-1:0]             merge_hit;
  logic [1:0]                   merge_link;
  logic [2:0]                   full_drops;
  logic [SLOT_W-1:0]            slot_query;
  logic                         slot_busy;
  logic [OWNER_W-1:0]           slot_owner;
  logic [BANKS*FILL_W-1:0]      slot_fill;
  logic                         slot_release;
  logic [SLOT_W-1:0]            slot_release_index;
  logic [SLOT_W-1:0]            drop_query;
  logic [DROP_W-1:0]            drop_count;
  logic                         drop_clear;
  logic [BANKS-1:0]             wr_en;
  logic [BANKS*BANK_ADDR_W-1:0] wr_addr;
  logic [BANKS*STORE_W-1:0]     wr_data;

  lane_ingest u_ingest (
    .clk         (clk),
    .rst         (func_rst),
    .flush       (time_set),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_enable (link_enable),
    .merge_valid (merge_valid),
    .merge_hit   (merge_hit),
    .merge_link  (merge_link),
    .full_drops  (full_drops)
  );

  lane_binner u_binner (
    .clk                (clk),
    .rst                (func_rst),
    .tb_tick            (tick),
    .tb_slice           (slice),
    .tb_offset          (offset),
    .tb_set             (time_set),
    .merge_valid        (merge_valid),
    .merge_hit          (merge_hit),
    .merge_link         (merge_link),
    .full_drops         (full_drops),
    .slot_query         (slot_query),
    .slot_busy          (slot_busy),
    .slot_owner         (slot_owner),
    .slot_fill          (slot_fill),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .drop_query         (drop_query),
    .drop_count         (drop_count),
    .drop_clear         (drop_clear),
    .wr_en              (wr_en),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data)
  );

  // ---------------------------------------------------------------------------
  // Banks and BIST
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]             rd_en;
  logic [BANKS*BANK_ADDR_W-1:0] rd_addr;
  logic [BANKS*STORE_W-1:0]     rd_data;
  logic                         bist_en;
  logic                         bist_men;
  logic                         bist_wen;
  logic                         bist_ren;
  logic [BANK_ADDR_W-1:0]       bist_addr;
  logic                         bist_data_one;

  lane_banks u_banks (
    .clk           (clk),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one)
  );

  lane_bist u_bist (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .run           (bist_running),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data_one (bist_data_one),
    .rd_data       (rd_data),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Readout, sorter and output
  // ---------------------------------------------------------------------------
  localparam int KEY_W   = 36;
  localparam int UPPER_W = TICK_W - TIME_W;

  logic               pass_start;
  logic               pass_first;
  logic [SLOT_W-1:0]  pass_slot;
  logic [TIME_W-1:0]  pass_first_tick;
  logic               insert_valid;
  logic [KEY_W-1:0]   insert_key;
  logic [UPPER_W-1:0] insert_upper;
  logic               sorter_idle;
  logic               pass_end;
  logic               pass_overflow;
  logic               pass_uncorrectable;
  logic               can_start;
  logic               threshold_set;
  logic               empty;
  logic [KEY_W-1:0]   last_key;
  logic               last_valid;
  logic               send_valid;
  logic               send_hit;
  logic               send_end;
  logic [KEY_W-1:0]   send_key;
  logic [UPPER_W-1:0] send_upper;
  logic [TIME_W-1:0]  send_first_tick;
  logic [SLOT_W-1:0]  send_slot;
  logic               send_overflow;
  logic               send_uncorrectable;
  logic               send_ready;

  lane_readout u_readout (
    .clk                (clk),
    .rst                (func_rst),
    .test_mode          (test_mode),
    .lane_id            (lane_number),
    .tb_tick            (tick),
    .tb_slice           (slice),
    .tb_offset          (offset),
    .tb_set             (time_set),
    .slot_query         (slot_query),
    .slot_busy          (slot_busy),
    .slot_owner         (slot_owner),
    .slot_fill          (slot_fill),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .wr_en              (wr_en),
    .rd_en              (rd_en),
    .rd_addr            (rd_addr),
    .rd_data            (rd_data),
    .tbl_write          (table_write),
    .tbl_lane           (table_lane),
    .tbl_window         (table_window),
    .tbl_data           (table_data),
    .tbl_commit         (table_commit),
    .tbl_commit_slice   (table_commit_slice),
    .tbl_applied        (tbl_applied),
    .cfg_roi_bypass     (roi_bypass),
    .pass_start         (pass_start),
    .pass_first         (pass_first),
    .pass_slot          (pass_slot),
    .pass_first_tick    (pass_first_tick),
    .insert_valid       (insert_valid),
    .insert_key         (insert_key),
    .insert_upper       (insert_upper),
    .sorter_idle        (sorter_idle),
    .pass_end           (pass_end),
    .pass_overflow      (pass_overflow),
    .pass_uncorrectable (pass_uncorrectable),
    .can_start          (can_start),
    .threshold_set      (threshold_set),
    .empty              (empty),
    .last_key           (last_key),
    .last_valid         (last_valid)
  );

  lane_sorter u_sorter (
    .clk                (clk),
    .rst                (func_rst),
    .flush              (time_set),
    .pass_start         (pass_start),
    .pass_first         (pass_first),
    .pass_slot          (pass_slot),
    .pass_first_tick    (pass_first_tick),
    .insert_valid       (insert_valid),
    .insert_key         (insert_key),
    .insert_upper       (insert_upper),
    .sorter_idle        (sorter_idle),
    .pass_end           (pass_end),
    .pass_overflow      (pass_overflow),
    .pass_uncorrectable (pass_uncorrectable),
    .can_start          (can_start),
    .threshold_set      (threshold_set),
    .empty              (empty),
    .last_key           (last_key),
    .last_valid         (last_valid),
    .send_valid         (send_valid),
    .send_hit           (send_hit),
    .send_end           (send_end),
    .send_key           (send_key),
    .send_upper         (send_upper),
    .send_first_tick    (send_first_tick),
    .send_slot          (send_slot),
    .send_overflow      (send_overflow),
    .send_uncorrectable (send_uncorrectable),
    .send_ready         (send_ready)
  );

  // lane_out keeps the registered copy of out_ready
  lane_out u_out (
    .clk                (clk),
    .rst                (func_rst),
    .flush              (time_set),
    .lane_id            (lane_number),
    .send_valid         (send_valid),
    .send_hit           (send_hit),
    .send_end           (send_end),
    .send_key           (send_key),
    .send_upper         (send_upper),
    .send_first_tick    (send_first_tick),
    .send_slot          (send_slot),
    .send_overflow      (send_overflow),
    .send_uncorrectable (send_uncorrectable),
    .send_ready         (send_ready),
    .drop_query         (drop_query),
    .drop_count         (drop_count),
    .drop_clear         (drop_clear),
    .out_valid          (out_valid),
    .out_hit            (out_hit),
    .out_end            (out_end),
    .out_data           (out_data),
    .out_end_info       (out_end_info),
    .out_ready          (out_ready)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after synthesis, where scan_en and scan_in are connected.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

endmodule
