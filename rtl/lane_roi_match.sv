// =============================================================================
// lane_roi_match.sv    ROI window tables and two hit matchers
// =============================================================================

module lane_roi_match
  import roi_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [1:0]                lane_id,

  // table writes and commit
  input  logic                      tbl_write,
  input  logic [1:0]                tbl_lane,
  input  logic [WINDOW_INDEX_W-1:0] tbl_window,
  input  logic [WINDOW_W-1:0]       tbl_data,
  input  logic                      tbl_commit,
  input  logic [SLICE_W-1:0]        tbl_commit_slice,
  output logic                      tbl_applied,
  input  logic                      tb_set,
  input  logic                      cfg_roi_bypass,

  // slice start from the readout
  input  logic                      slice_start,
  input  logic [SLICE_W-1:0]        slice_number,

  // two hits against the active table
  input  logic [2*7-1:0]            hit_row,
  input  logic [2*7-1:0]            hit_column,
  input  logic [2*TICK_W-1:0]       hit_time,
  output logic [1:0]                hit_match
);

  // Each window is held with its end tick and a wrap flag in place of its
  // length, so the modulo time test becomes two compares without an adder.
  typedef struct packed {
    logic              enable;
    logic [6:0]        row_low;
    logic [6:0]        row_high;
    logic [6:0]        column_low;
    logic [6:0]        column_high;
    logic [TICK_W-1:0] time_start;
    logic [TICK_W-1:0] time_end;
    logic              time_wrap;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Pending table
  // ---------------------------------------------------------------------------
  window_t           written;
  logic [TICK_W:0]   written_end;
  entry_t            written_entry;
  entry_t            pending [ROI_WINDOWS];
  entry_t            active  [ROI_WINDOWS];

  assign written       = window_t'(tbl_data);
  assign written_end   = {1'b0, written.time_start} + {1'b0, written.time_length};

  always_comb begin
    written_entry.enable      = written.enable;
    written_entry.row_low     = written.row_low;
    written_entry.row_high    = written.row_high;
    written_entry.column_low  = written.column_low;
    written_entry.column_high = written.column_high;
    written_entry.time_start  = written.time_start;
    written_entry.time_end    = written_end[TICK_W-1:0];
    written_entry.time_wrap   = written_end[TICK_W];
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < ROI_WINDOWS; w++) begin
      if (rst) begin
        pending[w].enable <= 1'b0;
      end else if (tbl_write && tbl_lane == lane_id && tbl_window == WINDOW_INDEX_W'(w)) begin
        pending[w] <= written_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------
  logic               armed;
  logic [SLICE_W-1:0] commit_slice;
  logic [SLICE_W-1:0] slice_distance;
  logic               apply;
  logic               copy;

  // A time-base set copies the pending table even with no commit waiting,
  // but only a waiting commit is reported as applied.
  assign slice_distance = slice_number - commit_slice;
  assign apply          = armed && (tb_set || (slice_start && !slice_distance[SLICE_W-1]));
  assign copy           = apply || tb_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (tbl_commit) begin
      armed <= 1'b1;
    end else if (apply) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_commit) begin
      commit_slice <= tbl_commit_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_applied <= 1'b0;
    end else begin
      tbl_applied <= apply;
    end
  end

  // ---------------------------------------------------------------------------
  // Active table
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int w = 0; w < ROI_WINDOWS; w++) begin
      if (rst) begin
        active[w].enable <= 1'b0;
      end else if (copy) begin
        active[w] <= pending[w];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Matchers
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [6:0]        row;
      logic [6:0]        column;
      logic [TICK_W-1:0] time_value;
      logic              any;

      row        = hit_row[7*h +: 7];
      column     = hit_column[7*h +: 7];
      time_value = hit_time[TICK_W*h +: TICK_W];
      any        = 1'b0;
      for (int w = 0; w < ROI_WINDOWS; w++) begin
        logic after_start;
        logic before_end;
        logic in_time;

        after_start = time_value >= active[w].time_start;
        before_end  = time_value < active[w].time_end;
        in_time     = active[w].time_wrap ? (after_start || before_end) : (after_start && before_end);
        if (active[w].enable
            && row >= active[w].row_low && row <= active[w].row_high
            && column >= active[w].column_low && column <= active[w].column_high
            && in_time) begin
          any = 1'b1;
        end
      end
      hit_match[h] = any || cfg_roi_bypass;
    end
  end

endmodule
