// =============================================================================
// lane_readout.sv    Aged slice readout, correction and ROI match
// =============================================================================

module lane_readout
  import roi_pkg::*;
#(
  localparam int KEY_W   = 36,
  localparam int UPPER_W = TICK_W - TIME_W
)
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,
  input  logic [1:0]                lane_id,

  // time base
  input  logic [TICK_W-1:0]         tb_tick,
  input  logic [SLICE_W-1:0]        tb_slice,
  input  logic [OFFSET_W-1:0]       tb_offset,
  input  logic                      tb_set,

  // slot table
  output logic [SLOT_W-1:0]         slot_query,
  input  logic                      slot_busy,
  input  logic [OWNER_W-1:0]        slot_owner,
  input  logic [BANKS*FILL_W-1:0]   slot_fill,
  output logic                      slot_release,
  output logic [SLOT_W-1:0]         slot_release_index,

  // banks
  input  logic [BANKS-1:0]          wr_en,
  output logic [BANKS-1:0]          rd_en,
  output logic [BANKS*9-1:0]        rd_addr,
  input  logic [BANKS*STORE_W-1:0]  rd_data,

  // table and configuration
  input  logic                      tbl_write,
  input  logic [1:0]                tbl_lane,
  input  logic [WINDOW_INDEX_W-1:0] tbl_window,
  input  logic [WINDOW_W-1:0]       tbl_data,
  input  logic                      tbl_commit,
  input  logic [SLICE_W-1:0]        tbl_commit_slice,
  output logic                      tbl_applied,
  input  logic                      cfg_roi_bypass,

  // sorter
  output logic                      pass_start,
  output logic                      pass_first,
  output logic [SLOT_W-1:0]         pass_slot,
  output logic [TIME_W-1:0]         pass_first_tick,
  output logic                      insert_valid,
  output logic [KEY_W-1:0]          insert_key,
  output logic [UPPER_W-1:0]        insert_upper,
  input  logic                      sorter_idle,
  output logic                      pass_end,
  output logic                      pass_overflow,
  output logic                      pass_uncorrectable,
  input  logic                      can_start,
  input  logic                      threshold_set,
  input  logic                      empty,
  input  logic [KEY_W-1:0]          last_key,
  input  logic                      last_valid
);

  localparam int QUEUE_DEPTH   = 8;
  localparam int QUEUE_COUNT_W = 4;
  localparam int WORD_ADDR_W   = 5;
  localparam int AGE_SLICES    = 11;
  localparam int AGE_OFFSET    = 8;

  typedef enum logic [2:0] {
    IDLE,
    QUERY,
    READ,
    DRAIN,
    FINISH,
    WAIT
  } state_t;

  typedef struct packed {
    logic [KEY_W-1:0]   key;
    logic [UPPER_W-1:0] upper;
  } item_t;

  // ---------------------------------------------------------------------------
  // Slice ring position
  // ---------------------------------------------------------------------------
  state_t             state;
  logic [SLICE_W-1:0] slice;
  logic [TICK_W-1:0]  first_tick;
  logic               first_pass;
  logic               owned;
  logic               overflow;
  logic               uncorrectable;
  logic [SLICE_W-1:0] slice_age;
  logic               aged;
  logic               complete;
  logic [1:0]         double_error;
  logic               decode_double_error;

  assign slot_query = slice[SLOT_W-1:0];
  assign slice_age  = tb_slice - slice;
  assign aged       = !slice_age[SLICE_W-1]
                      && (slice_age > SLICE_W'(AGE_SLICES)
                          || (slice_age == SLICE_W'(AGE_SLICES) && tb_offset >= OFFSET_W'(AGE_OFFSET)));
  assign owned      = slot_busy && slot_owner == slice[SLICE_W-1:SLOT_W];
  assign complete   = state == FINISH && (overflow || !threshold_set);

  // ---------------------------------------------------------------------------
  // Pass control
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]         words_left;
  logic                     inflight_any;
  logic [QUEUE_COUNT_W-1:0] queue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (tb_set) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (aged && can_start) begin
            state <= QUERY;
          end
        end
        QUERY: begin
          if (first_pass && !owned) begin
            state <= FINISH;
          end else begin
            state <= READ;
          end
        end
        READ: begin
          if (words_left == '0) begin
            state <= DRAIN;
          end
        end
        // The sorter holds the last words for two cycles after the queue empties.
        DRAIN: begin
          if (!inflight_any && queue_count == '0 && sorter_idle) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (complete) begin
            state <= IDLE;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (empty) begin
            state <= QUERY;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ring position
  always_ff @(posedge clk) begin
    if (rst) begin
      slice      <= '0;
      first_tick <= '0;
    end else if (tb_set) begin
      slice      <= tb_slice;
      first_tick <= tb_tick - TICK_W'(tb_offset);
    end else if (complete) begin
      slice      <= slice + 1'b1;
      first_tick <= first_tick + TICK_W'(SLICE_STRIDE);
    end
  end

  // slice flags
  always_ff @(posedge clk) begin
    if (rst || tb_set) begin
      first_pass    <= 1'b1;
      overflow      <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      if (state == IDLE) begin
        first_pass    <= 1'b1;
        overflow      <= 1'b0;
        uncorrectable <= 1'b0;
      end

      if (state == QUERY) begin
        first_pass <= 1'b0;
      end

      if (state == QUERY && first_pass && !owned) begin
        overflow <= 1'b1;
      end

      if (decode_double_error) begin
        uncorrectable <= 1'b1;
      end
    end
  end

  // slot release after the last pass
  always_ff @(posedge clk) begin
    if (rst || tb_set) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= complete && !overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      slot_release_index <= slice[SLOT_W-1:0];
    end
  end

  // sorter and table handshakes
  assign pass_start         = state == QUERY;
  assign pass_first         = first_pass;
  assign pass_slot          = slice[SLOT_W-1:0];
  assign pass_first_tick    = first_tick[TIME_W-1:0];
  assign pass_end           = state == FINISH;
  assign pass_overflow      = overflow;
  assign pass_uncorrectable = uncorrectable;

  // ---------------------------------------------------------------------------
  // Bank reads
  // ---------------------------------------------------------------------------
  logic [FILL_W-1:0]        remaining [BANKS];
  logic [WORD_ADDR_W-1:0]   address   [BANKS];
  logic [BANKS-1:0]         wanted;
  logic [BANKS-1:0]         selected;
  logic [1:0]               allowed;
  logic [QUEUE_COUNT_W-1:0] pending;

  // Every word in flight is counted as if it will enter the queue, so the
  // queue never overflows although the pipeline cannot stall.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      words_left[b] = remaining[b] != '0;
      wanted[b]        = state == READ && words_left[b] && !wr_en[b];
    end

    if (pending <= QUEUE_COUNT_W'(QUEUE_DEPTH - 2)) begin
      allowed = 2'd2;
    end else if (pending == QUEUE_COUNT_W'(QUEUE_DEPTH - 1)) begin
      allowed = 2'd1;
    end else begin
      allowed = 2'd0;
    end
  end

  // two wanted banks with the most words left, lower index first on a tie
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] ahead;

      ahead = 2'd0;
      for (int c = 0; c < BANKS; c++) begin
        if (c != b && wanted[c]
            && (remaining[c] > remaining[b] || (remaining[c] == remaining[b] && c < b))) begin
          ahead = (ahead == 2'd3) ? ahead : ahead + 1'b1;
        end
      end
      selected[b] = wanted[b] && ahead < allowed;
    end
  end

  assign rd_en = selected;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rd_addr[9*b +: 9] = {slice[SLOT_W-1:0], address[b]};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst || tb_set) begin
        remaining[b] <= '0;
      end else if (state == QUERY) begin
        remaining[b] <= (first_pass && !owned) ? '0 : slot_fill[FILL_W*b +: FILL_W];
      end else if (selected[b]) begin
        remaining[b] <= remaining[b] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (state == QUERY) begin
        address[b] <= '0;
      end else if (selected[b]) begin
        address[b] <= address[b] + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word pipeline valid bits and bank indices
  // ---------------------------------------------------------------------------
  logic [1:0] read_valid;
  logic [1:0] data_valid;
  logic [1:0] decode_valid;
  logic [1:0] match_valid;
  logic [1:0] match_keep;
  logic [1:0] read_bank [2];
  logic [1:0] data_bank [2];
  logic [1:0] first_bank;
  logic [1:0] second_bank;
  logic [1:0] issue_valid;

  // first and second selected bank feed read ways 0 and 1
  always_comb begin
    first_bank  = 2'd0;
    second_bank = 2'd0;
    issue_valid = 2'b00;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (selected[b]) begin
        second_bank = first_bank;
        first_bank  = 2'(b);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (selected[b]) begin
        issue_valid = {issue_valid[0], 1'b1};
      end
    end
  end

  logic [1:0] matched;

  assign decode_double_error = |(decode_valid & double_error);

  always_ff @(posedge clk) begin
    if (rst || tb_set) begin
      read_valid   <= '0;
      data_valid   <= '0;
      decode_valid <= '0;
      match_valid  <= '0;
      match_keep   <= '0;
    end else begin
      read_valid   <= issue_valid;
      data_valid   <= read_valid;
      decode_valid <= data_valid;
      match_valid  <= decode_valid;
      match_keep   <= decode_valid & ~double_error & matched;
    end
  end

  always_ff @(posedge clk) begin
    read_bank[0] <= first_bank;
    read_bank[1] <= second_bank;
    data_bank    <= read_bank;
  end

  assign inflight_any = |{read_valid, data_valid, decode_valid, match_valid};

  // ---------------------------------------------------------------------------
  // Pipeline clock gate
  // ---------------------------------------------------------------------------
  logic pipeline_enable;
  logic pipeline_clk;

  // The gated registers below hold data only. Their valid bits and the queue
  // count run on clk, and none of them is read while those are clear.
  assign pipeline_enable = |{data_valid, decode_valid, match_valid} || queue_count != '0;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_mode),
    .gated_clk   (pipeline_clk)
  );

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------
  logic [STORE_W-1:0]      stored    [2];
  logic [STORE_DATA_W-1:0] corrected [2];
  logic [STORE_W-1:0]      encode_unused [2];
  logic [1:0]              single_unused;
  logic [1:0]              double_error_next;
  store_t                  decoded   [2];

  for (genvar l = 0; l < 2; l++) begin : g_decode
    assign stored[l] = rd_data[STORE_W*data_bank[l] +: STORE_W];

    lane_secded u_secded (
      .encode_data   ('0),
      .encode_word   (encode_unused[l]),
      .decode_word   (stored[l]),
      .decode_data   (corrected[l]),
      .decode_single (single_unused[l]),
      .decode_double (double_error_next[l])
    );
  end

  always_ff @(posedge pipeline_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (data_valid[l]) begin
        decoded[l]      <= store_t'(corrected[l]);
        double_error[l] <= double_error_next[l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Offset, key and match
  // ---------------------------------------------------------------------------
  logic [2*7-1:0]      match_row;
  logic [2*7-1:0]      match_column;
  logic [2*TICK_W-1:0] match_time;
  item_t               formed [2];
  item_t               held   [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [OFFSET_W-1:0] offset;

      offset                         = decoded[l].hit.le[OFFSET_W-1:0] - first_tick[OFFSET_W-1:0];
      match_row[7*l +: 7]            = decoded[l].hit.row;
      match_column[7*l +: 7]         = decoded[l].hit.column;
      match_time[TICK_W*l +: TICK_W] = {decoded[l].le_upper, decoded[l].hit.le};
      formed[l].key   = {offset, decoded[l].link, decoded[l].hit.column,
                         decoded[l].hit.row, decoded[l].hit.te, decoded[l].hit.header};
      formed[l].upper = decoded[l].le_upper;
    end
  end

  lane_roi_match u_match (
    .clk              (clk),
    .rst              (rst),
    .lane_id          (lane_id),
    .tbl_write        (tbl_write),
    .tbl_lane         (tbl_lane),
    .tbl_window       (tbl_window),
    .tbl_data         (tbl_data),
    .tbl_commit       (tbl_commit),
    .tbl_commit_slice (tbl_commit_slice),
    .tbl_applied      (tbl_applied),
    .tb_set           (tb_set),
    .cfg_roi_bypass   (cfg_roi_bypass),
    .slice_start      (state == QUERY && first_pass),
    .slice_number     (slice),
    .hit_row          (match_row),
    .hit_column       (match_column),
    .hit_time         (match_time),
    .hit_match        (matched)
  );

  always_ff @(posedge pipeline_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (decode_valid[l]) begin
        held[l] <= formed[l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue to the sorter
  // ---------------------------------------------------------------------------
  item_t                    queue [QUEUE_DEPTH];
  logic [1:0]               queued;
  logic                     pop;
  logic [QUEUE_COUNT_W-1:0] base;
  item_t                    push_first;
  item_t                    push_second;

  // a re-read pass takes only keys above the last one sent
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      queued[l] = match_valid[l] && match_keep[l] && (!last_valid || held[l].key > last_key);
    end
  end

  assign pop         = queue_count != '0;
  assign base        = queue_count - QUEUE_COUNT_W'(pop);
  assign push_first  = queued[0] ? held[0] : held[1];
  assign push_second = held[1];

  always_ff @(posedge clk) begin
    if (rst || tb_set) begin
      queue_count <= '0;
    end else begin
      queue_count <= base + QUEUE_COUNT_W'(queued[0]) + QUEUE_COUNT_W'(queued[1]);
    end
  end

  // entries below base shift down on a pop, new words land at base and above
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    item_t next_item;

    if (i == QUEUE_DEPTH - 1) begin : g_last
      assign next_item = queue[i];
    end else begin : g_inner
      assign next_item = queue[i+1];
    end

    always_ff @(posedge pipeline_clk) begin
      if (QUEUE_COUNT_W'(i) < base) begin
        if (pop) begin
          queue[i] <= next_item;
        end
      end else if (QUEUE_COUNT_W'(i) == base) begin
        if (queued != 2'b00) begin
          queue[i] <= push_first;
        end
      end else if (QUEUE_COUNT_W'(i) == base + 1'b1) begin
        if (queued == 2'b11) begin
          queue[i] <= push_second;
        end
      end
    end
  end

  assign insert_valid = pop;
  assign insert_key   = queue[0].key;
  assign insert_upper = queue[0].upper;

  // ---------------------------------------------------------------------------
  // Credit for new reads
  // ---------------------------------------------------------------------------
  // The queue head leaves in this cycle, since the sorter takes an insert every cycle.
  always_comb begin
    pending = queue_count - QUEUE_COUNT_W'(pop);
    for (int l = 0; l < 2; l++) begin
      pending = pending + QUEUE_COUNT_W'(read_valid[l]) + QUEUE_COUNT_W'(data_valid[l])
                + QUEUE_COUNT_W'(decode_valid[l]) + QUEUE_COUNT_W'(match_valid[l] && match_keep[l]);
    end
  end

endmodule
