// =============================================================================
// lane_sorter.sv    32-entry insertion sorter for two slices
// =============================================================================

module lane_sorter
  import roi_pkg::*;
#(
  localparam int KEY_W   = 36,
  localparam int UPPER_W = TICK_W - TIME_W
)
(
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,

  // passes from the readout
  input  logic               pass_start,
  input  logic               pass_first,
  input  logic [SLOT_W-1:0]  pass_slot,
  input  logic [TIME_W-1:0]  pass_first_tick,
  input  logic               insert_valid,
  input  logic [KEY_W-1:0]   insert_key,
  input  logic [UPPER_W-1:0] insert_upper,
  output logic               sorter_idle,
  input  logic               pass_end,
  input  logic               pass_overflow,
  input  logic               pass_uncorrectable,
  output logic               can_start,
  output logic               threshold_set,
  output logic               empty,
  output logic [KEY_W-1:0]   last_key,
  output logic               last_valid,

  // sends to the lane output
  output logic               send_valid,
  output logic               send_hit,
  output logic               send_end,
  output logic [KEY_W-1:0]   send_key,
  output logic [UPPER_W-1:0] send_upper,
  output logic [TIME_W-1:0]  send_first_tick,
  output logic [SLOT_W-1:0]  send_slot,
  output logic               send_overflow,
  output logic               send_uncorrectable,
  input  logic               send_ready
);

  localparam int ENTRIES = SORTER_ENTRIES;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // entries, kept in send order from entry 0
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_tag;
  logic [KEY_W-1:0]   entry_key   [ENTRIES];
  logic [UPPER_W-1:0] entry_upper [ENTRIES];

  // two slices in flight, by tag
  logic [1:0]         slice_open;
  logic [1:0]         slice_complete;
  logic [1:0]         slice_overflow;
  logic [1:0]         slice_uncorrectable;
  logic [SLOT_W-1:0]  slice_slot       [2];
  logic [TIME_W-1:0]  slice_first_tick [2];
  logic               head_tag;
  logic               insert_tag;
  logic               inserting;

  // pass threshold
  logic               threshold_valid;
  logic [KEY_W-1:0]   threshold_key;

  // candidate being compared, then candidate being applied
  logic               compare_valid;
  logic [KEY_W-1:0]   compare_key;
  logic [UPPER_W-1:0] compare_upper;
  logic               apply_valid;
  logic [KEY_W-1:0]   apply_key;
  logic [UPPER_W-1:0] apply_upper;
  logic [ENTRIES-1:0] apply_less;
  logic [ENTRIES-1:0] apply_equal;
  logic               apply_above;

  // ---------------------------------------------------------------------------
  // Send
  // ---------------------------------------------------------------------------
  logic head_entry;
  logic head_inserting;
  logic head_last;
  logic hit_ready;
  logic end_ready;
  logic send;
  logic remove;

  always_comb begin
    head_entry     = entry_valid[0] && entry_tag[0] == head_tag;
    head_inserting = inserting && insert_tag == head_tag;
    head_last      = !(entry_valid[1] && entry_tag[1] == head_tag);
    hit_ready      = head_entry && !head_inserting;
    end_ready      = slice_open[head_tag] && slice_complete[head_tag] && !head_entry;
  end

  assign send_valid         = hit_ready || end_ready;
  assign send_hit           = hit_ready;
  assign send_end           = end_ready || (hit_ready && slice_complete[head_tag] && head_last);
  assign send_key           = entry_key[0];
  assign send_upper         = entry_upper[0];
  assign send_first_tick    = slice_first_tick[head_tag];
  assign send_slot          = slice_slot[head_tag];
  assign send_overflow      = slice_overflow[head_tag];
  assign send_uncorrectable = slice_uncorrectable[head_tag];
  assign send               = send_valid && send_ready;
  assign remove             = send && hit_ready;

  // ---------------------------------------------------------------------------
  // Candidate pipeline
  // ---------------------------------------------------------------------------

  // One candidate enters every cycle. The readout ends a pass only while both
  // stages are empty, so this output is an idle flag rather than a stall.
  assign sorter_idle = !compare_valid && !apply_valid;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      compare_valid <= 1'b0;
      apply_valid   <= 1'b0;
    end else begin
      compare_valid <= insert_valid;
      apply_valid   <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      compare_key   <= insert_key;
      compare_upper <= insert_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      apply_key   <= compare_key;
      apply_upper <= compare_upper;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] less;
  logic [ENTRIES-1:0] equal;
  logic               pair_less;
  logic               pair_equal;

  // Entries of the older slice always precede the candidate, so the less vector
  // is a run of ones from entry 0 and its length is the insert position.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      less[i]  = entry_valid[i] && (entry_tag[i] != insert_tag || entry_key[i] < compare_key);
      equal[i] = entry_valid[i] && entry_tag[i] == insert_tag && entry_key[i] == compare_key;
    end
  end

  // applied candidate against the compared one
  assign pair_less  = apply_key < compare_key;
  assign pair_equal = apply_key == compare_key;

  // ---------------------------------------------------------------------------
  // Insert decision
  // ---------------------------------------------------------------------------
  logic duplicate;
  logic full;
  logic candidate;
  logic refuse;
  logic accept;
  logic evict;

  // An entry sent in this cycle makes room, so only a full array without a removal evicts.
  always_comb begin
    duplicate = |apply_equal;
    full      = entry_valid[ENTRIES-1] && !remove;
    candidate = apply_valid && inserting && !duplicate && !apply_above;
    refuse    = candidate && full && apply_less[ENTRIES-1];
    accept    = candidate && !refuse;
    evict     = accept && full;
  end

  // The threshold that this cycle sets is the refused key or the evicted last
  // entry, and both are compared with the next candidate here already.
  always_ff @(posedge clk) begin
    apply_above <= (threshold_valid && compare_key >= threshold_key)
                   || (refuse && (pair_less || pair_equal))
                   || (evict && (less[ENTRIES-1] || equal[ENTRIES-1]));
  end

  // ---------------------------------------------------------------------------
  // Shift network
  // ---------------------------------------------------------------------------

  // less with a one below entry 0 and a zero above the last entry
  logic [ENTRIES+1:0] less_padded;

  assign less_padded = {1'b0, apply_less, 1'b1};

  // compare bits, empty beyond both ends
  logic [ENTRIES+1:0] compare_less_padded;
  logic [ENTRIES+1:0] compare_equal_padded;

  assign compare_less_padded  = {1'b0, less, 1'b0};
  assign compare_equal_padded = {1'b0, equal, 1'b0};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic less_previous;
    logic less_next;
    logic take_next;
    logic take_new;
    logic take_previous;
    logic valid_previous;
    logic valid_next;
    logic tag_previous;
    logic tag_next;
    logic [KEY_W-1:0]   key_previous;
    logic [KEY_W-1:0]   key_next;
    logic [UPPER_W-1:0] upper_previous;
    logic [UPPER_W-1:0] upper_next;

    assign less_previous = less_padded[i];
    assign less_next     = less_padded[i+2];

    // neighbors, empty beyond both ends
    if (i == 0) begin : g_first
      assign valid_previous = 1'b0;
      assign tag_previous   = 1'b0;
      assign key_previous   = '0;
      assign upper_previous = '0;
    end else begin : g_previous
      assign valid_previous = entry_valid[i-1];
      assign tag_previous   = entry_tag[i-1];
      assign key_previous   = entry_key[i-1];
      assign upper_previous = entry_upper[i-1];
    end

    if (i == ENTRIES - 1) begin : g_last
      assign valid_next = 1'b0;
      assign tag_next   = 1'b0;
      assign key_next   = '0;
      assign upper_next = '0;
    end else begin : g_next
      assign valid_next = entry_valid[i+1];
      assign tag_next   = entry_tag[i+1];
      assign key_next   = entry_key[i+1];
      assign upper_next = entry_upper[i+1];
    end

    // A removal shifts the entries below the insert position down and leaves
    // the rest in place, and an insert alone shifts the entries above it up.
    always_comb begin
      take_next     = 1'b0;
      take_new      = 1'b0;
      take_previous = 1'b0;
      if (remove && accept) begin
        take_next = less_next;
        take_new  = apply_less[i] && !less_next;
      end else if (remove) begin
        take_next = 1'b1;
      end else if (accept) begin
        take_new      = !apply_less[i] && less_previous;
        take_previous = !less_previous;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        entry_valid[i] <= 1'b0;
      end else if (take_next) begin
        entry_valid[i] <= valid_next;
      end else if (take_new) begin
        entry_valid[i] <= 1'b1;
      end else if (take_previous) begin
        entry_valid[i] <= valid_previous;
      end
    end

    // data, read only while valid
    always_ff @(posedge clk) begin
      if (take_next) begin
        entry_tag[i]   <= tag_next;
        entry_key[i]   <= key_next;
        entry_upper[i] <= upper_next;
      end else if (take_new) begin
        entry_tag[i]   <= insert_tag;
        entry_key[i]   <= apply_key;
        entry_upper[i] <= apply_upper;
      end else if (take_previous) begin
        entry_tag[i]   <= tag_previous;
        entry_key[i]   <= key_previous;
        entry_upper[i] <= upper_previous;
      end
    end

    // The compare bits of the next candidate move with the entries, so they
    // describe the entries as this cycle leaves them. At the insert position
    // they are the compare against the applied candidate.
    always_ff @(posedge clk) begin
      if (take_next) begin
        apply_less[i]  <= compare_less_padded[i+2];
        apply_equal[i] <= compare_equal_padded[i+2];
      end else if (take_new) begin
        apply_less[i]  <= pair_less;
        apply_equal[i] <= pair_equal;
      end else if (take_previous) begin
        apply_less[i]  <= compare_less_padded[i];
        apply_equal[i] <= compare_equal_padded[i];
      end else begin
        apply_less[i]  <= less[i];
        apply_equal[i] <= equal[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Threshold
  // ---------------------------------------------------------------------------

  // Every held key of the slice is below the threshold, so the evicted last
  // entry and a refused key are each the new minimum.
  always_ff @(posedge clk) begin
    if (rst || flush || pass_start) begin
      threshold_valid <= 1'b0;
    end else if (refuse || evict) begin
      threshold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (refuse) begin
      threshold_key <= apply_key;
    end else if (evict) begin
      threshold_key <= entry_key[ENTRIES-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  logic start_tag;

  assign start_tag = !insert_tag;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      slice_open     <= '0;
      slice_complete <= '0;
      head_tag       <= 1'b0;
      insert_tag     <= 1'b1;
      inserting      <= 1'b0;
    end else begin
      if (send && send_end) begin
        slice_open[head_tag] <= 1'b0;
        head_tag             <= !head_tag;
      end

      if (pass_start) begin
        inserting <= 1'b1;
      end

      if (pass_start && pass_first) begin
        insert_tag                <= start_tag;
        slice_open[start_tag]     <= 1'b1;
        slice_complete[start_tag] <= 1'b0;
      end

      if (pass_end) begin
        inserting                  <= 1'b0;
        slice_complete[insert_tag] <= !threshold_valid;
      end
    end
  end

  // slice information
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      slice_overflow      <= '0;
      slice_uncorrectable <= '0;
      slice_slot[0]       <= '0;
      slice_slot[1]       <= '0;
    end else begin
      if (pass_start && pass_first) begin
        slice_slot[start_tag]          <= pass_slot;
        slice_overflow[start_tag]      <= 1'b0;
        slice_uncorrectable[start_tag] <= 1'b0;
      end

      if (pass_end) begin
        slice_overflow[insert_tag]      <= pass_overflow;
        slice_uncorrectable[insert_tag] <= pass_uncorrectable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start && pass_first) begin
      slice_first_tick[start_tag] <= pass_first_tick;
    end
  end

  // ---------------------------------------------------------------------------
  // Last key sent of the newest slice
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || flush || (pass_start && pass_first)) begin
      last_valid <= 1'b0;
    end else if (remove && entry_tag[0] == insert_tag) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (remove && entry_tag[0] == insert_tag) begin
      last_key <= entry_key[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Readout status
  // ---------------------------------------------------------------------------
  assign can_start     = !inserting && !(slice_open[0] && slice_open[1]);
  assign threshold_set = threshold_valid;
  assign empty         = !entry_valid[0];

endmodule
