// =============================================================================
// top_roi_bcast.sv    Table and configuration broadcast to the lanes
// =============================================================================

module top_roi_bcast
  import roi_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // commands from the downlink
  input  logic                      window_write,
  input  logic [1:0]                window_lane,
  input  logic [WINDOW_INDEX_W-1:0] window_index,
  input  window_t                   window_data,
  input  logic                      commit,
  input  logic [SLICE_W-1:0]        commit_slice,
  input  logic                      config_write,
  input  logic [LINKS-1:0]          config_link_enable,
  input  logic                      config_roi_bypass,
  input  logic                      decode_error,

  // to every lane
  output logic                      tbl_write,
  output logic [1:0]                tbl_lane,
  output logic [WINDOW_INDEX_W-1:0] tbl_window,
  output window_t                   tbl_data,
  output logic                      tbl_commit,
  output logic [SLICE_W-1:0]        tbl_commit_slice,
  output logic [LINKS-1:0]          cfg_link_enable,
  output logic                      cfg_roi_bypass,

  // from the lanes
  input  logic                      lane_settle,
  input  logic [LANES-1:0]          lane_applied,

  // downlink error flag for the next frame header
  input  logic                      error_take,
  output logic                      downlink_error
);

  logic [LANES-1:0] applied;
  logic [LANES-1:0] applied_seen;
  logic             commit_pending;
  logic             rejected;
  logic             all_applied;

  assign rejected    = commit_pending && (window_write || commit);
  assign all_applied = &(applied_seen | applied);

  // ---------------------------------------------------------------------------
  // Lane boundary registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_write  <= 1'b0;
      tbl_commit <= 1'b0;
    end else begin
      tbl_write  <= window_write && !commit_pending;
      tbl_commit <= commit && !commit_pending;
    end
  end

  // fields are only read with their pulse
  always_ff @(posedge clk) begin
    tbl_lane         <= window_lane;
    tbl_window       <= window_index;
    tbl_data         <= window_data;
    tbl_commit_slice <= commit_slice;
  end

  // configuration, held here
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_link_enable <= '1;
      cfg_roi_bypass  <= 1'b0;
    end else if (config_write) begin
      cfg_link_enable <= config_link_enable;
      cfg_roi_bypass  <= config_roi_bypass;
    end
  end

  // ---------------------------------------------------------------------------
  // Commit pending until every lane has copied its table
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      applied        <= '0;
      applied_seen   <= '0;
      commit_pending <= 1'b0;
    end else begin
      applied <= lane_applied & {LANES{!lane_settle}};
      if (commit && !commit_pending) begin
        commit_pending <= 1'b1;
        applied_seen   <= '0;
      end else if (commit_pending && all_applied) begin
        commit_pending <= 1'b0;
        applied_seen   <= '0;
      end else if (commit_pending) begin
        applied_seen <= applied_seen | applied;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Downlink error, kept until a header takes it
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      downlink_error <= 1'b0;
    end else begin
      downlink_error <= decode_error || rejected || (downlink_error && !error_take);
    end
  end

endmodule
