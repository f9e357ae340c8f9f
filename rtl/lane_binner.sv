// =============================================================================
// lane_binner.sv    Hit classification, slot ring and bank writes
// =============================================================================

module lane_binner
  import roi_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // time base
  input  logic [TICK_W-1:0]             tb_tick,
  input  logic [SLICE_W-1:0]            tb_slice,
  input  logic [OFFSET_W-1:0]           tb_offset,
  input  logic                          tb_set,

  // merged hits
  input  logic                          merge_valid,
  input  logic [HIT_W-1:0]              merge_hit,
  input  logic [1:0]                    merge_link,
  input  logic [2:0]                    full_drops,

  // slot table
  input  logic [SLOT_W-1:0]             slot_query,
  output logic                          slot_busy,
  output logic [OWNER_W-1:0]            slot_owner,
  output logic [BANKS*FILL_W-1:0]       slot_fill,
  input  logic                          slot_release,
  input  logic [SLOT_W-1:0]             slot_release_index,

  // drop counts
  input  logic [SLOT_W-1:0]             drop_query,
  output logic [DROP_W-1:0]             drop_count,
  input  logic                          drop_clear,

  // bank writes
  output logic [BANKS-1:0]              wr_en,
  output logic [BANKS*BANK_ADDR_W-1:0]  wr_addr,
  output logic [BANKS*STORE_W-1:0]      wr_data
);

  localparam int UPPER_W     = TICK_W - TIME_W;
  localparam int DISTANCE_W  = 14;

  // a slice is aged AGED_BACK slices and AGED_OFFSET ticks after its start
  localparam int AGED_BACK   = (SLICE_LENGTH + AGE_TICKS) / SLICE_STRIDE;
  localparam int AGED_OFFSET = (SLICE_LENGTH + AGE_TICKS) % SLICE_STRIDE;
  localparam int BACK        = AGED_BACK + 2;

  // ---------------------------------------------------------------------------
  // Slot ring state
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]    busy;
  logic [SLOTS-1:0]    claimed;
  logic [OWNER_W-1:0]  owner [SLOTS];
  logic [FILL_W-1:0]   fill  [SLOTS][BANKS];
  logic                started;
  logic [SLICE_W-1:0]  last_slice;
  logic [3:0]          slices_since_start;

  logic                slice_changed;
  logic                claim;
  logic [SLOT_W-1:0]   claim_slot;
  logic [3:0]          since_now;

  assign slice_changed = started && (tb_slice != last_slice);
  assign claim         = !started || tb_set || slice_changed;
  assign claim_slot    = tb_slice[SLOT_W-1:0];

  always_comb begin
    if (!started || tb_set) begin
      since_now = '0;
    end else if (slice_changed && (slices_since_start != 4'hF)) begin
      since_now = slices_since_start + 4'd1;
    end else begin
      since_now = slices_since_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Classification, first stage
  // ---------------------------------------------------------------------------
  // distance from the current slice start, zero or below inside it
  logic [TIME_W-1:0]              hit_le;
  logic [TIME_W-1:0]              age;
  logic                           age_borrow;
  logic                           early;
  logic signed [DISTANCE_W-1:0]   distance;
  logic [BACK-1:0]                past_start;
  logic [BACK-1:0]                past_overlap;
  logic [BACK-1:0]                back;
  logic                           beyond;
  logic                           boundary;
  logic                           late_first;
  logic                           late_second;
  logic                           offset_late;
  logic [SLOT_W-1:0]              first_slot;
  logic [SLOT_W-1:0]              second_slot;
  logic [UPPER_W-1:0]             le_upper;

  assign hit_le      = merge_hit[2*TIME_W-1:TIME_W];
  assign age         = tb_tick[TIME_W-1:0] - hit_le;
  assign age_borrow  = tb_tick[TIME_W-1:0] < hit_le;
  assign early       = age[TIME_W-1];
  assign le_upper    = tb_tick[TICK_W-1:TIME_W] - UPPER_W'(age_borrow);
  assign offset_late = tb_offset >= OFFSET_W'(AGED_OFFSET);

  // tick - le - offset in one adder, the age wrap folded into the top bits
  always_comb begin
    distance = DISTANCE_W'({2'b00, tb_tick[TIME_W-1:0]}) - DISTANCE_W'(hit_le)
             - DISTANCE_W'(tb_offset);
    if (age_borrow) begin
      distance = distance + DISTANCE_W'(1 << TIME_W);
    end
  end

  // slice starts and overlap points behind the time base
  always_comb begin
    for (int k = 0; k < BACK; k++) begin
      past_start[k]   = distance > DISTANCE_W'(SLICE_STRIDE * k);
      past_overlap[k] = distance > DISTANCE_W'(SLICE_STRIDE * k - SLICE_OVERLAP);
    end
  end

  always_comb begin
    back[0] = !past_start[0];
    for (int k = 1; k < BACK; k++) begin
      back[k] = past_start[k-1] && !past_start[k];
    end
    beyond = past_start[BACK-1];
  end

  always_comb begin
    boundary    = 1'b0;
    late_first  = beyond || back[AGED_BACK+1] || (back[AGED_BACK] && offset_late);
    late_second = beyond || back[AGED_BACK+1] || back[AGED_BACK] || (back[AGED_BACK-1] && offset_late);
    first_slot  = '0;
    second_slot = '0;
    for (int k = 0; k < BACK; k++) begin
      if (back[k]) begin
        boundary    = past_overlap[k];
        first_slot  = tb_slice[SLOT_W-1:0] - SLOT_W'(k);
        second_slot = tb_slice[SLOT_W-1:0] - SLOT_W'(k + 1);
        if (k > int'(since_now)) begin
          late_first = 1'b1;
        end
        if (k + 1 > int'(since_now)) begin
          late_second = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Classification register
  // ---------------------------------------------------------------------------
  logic                    class_valid;
  logic                    class_early;
  logic                    class_first;
  logic                    class_boundary;
  logic                    class_second;
  logic [SLOT_W-1:0]       class_first_slot;
  logic [SLOT_W-1:0]       class_second_slot;
  logic [SLOT_W-1:0]       class_drop_slot;
  store_t                  class_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid <= 1'b0;
      class_early <= 1'b0;
    end else begin
      class_valid <= merge_valid && !tb_set && !early;
      class_early <= merge_valid && !tb_set && early;
    end
  end

  always_ff @(posedge clk) begin
    class_first       <= !late_first;
    class_boundary    <= boundary;
    class_second      <= boundary && !late_second;
    class_first_slot  <= first_slot;
    class_second_slot <= second_slot;
    class_drop_slot   <= tb_slice[SLOT_W-1:0];
    class_word.link     <= merge_link;
    class_word.le_upper <= le_upper;
    class_word.hit      <= merge_hit;
  end

  // ---------------------------------------------------------------------------
  // Bank choice
  // ---------------------------------------------------------------------------
  // Fewest words first, lowest index on a tie.
  function automatic logic [BANKS-1:0] fewest(input logic [BANKS*FILL_W-1:0] count,
                                              input logic [BANKS-1:0]        eligible);
    logic [BANKS-1:0] winner;
    for (int b = 0; b < BANKS; b++) begin
      winner[b] = eligible[b];
      for (int other = 0; other < BANKS; other++) begin
        if (other < b) begin
          winner[b] = winner[b] && (!eligible[other] ||
                      (count[b*FILL_W +: FILL_W] < count[other*FILL_W +: FILL_W]));
        end else if (other > b) begin
          winner[b] = winner[b] && (!eligible[other] ||
                      (count[b*FILL_W +: FILL_W] <= count[other*FILL_W +: FILL_W]));
        end
      end
    end
    return winner;
  endfunction

  logic [BANKS*FILL_W-1:0] first_fill;
  logic [BANKS*FILL_W-1:0] second_fill;
  logic [BANKS-1:0]        first_room;
  logic [BANKS-1:0]        second_room;
  logic [BANKS-1:0]        second_open;
  logic [BANKS-1:0]        first_bank;
  logic [BANKS-1:0]        second_bank;
  logic                    first_try;
  logic                    second_try;
  logic                    first_place;
  logic                    second_place;
  logic [1:0]              class_drops;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first_fill[b*FILL_W +: FILL_W]  = fill[class_first_slot][b];
      second_fill[b*FILL_W +: FILL_W] = fill[class_second_slot][b];
      first_room[b]  = !first_fill[b*FILL_W + FILL_W - 1];
      second_room[b] = !second_fill[b*FILL_W + FILL_W - 1];
    end
  end

  always_comb begin
    first_try    = class_valid && class_first && claimed[class_first_slot];
    second_try   = class_valid && class_second && claimed[class_second_slot];
    first_bank   = fewest(first_fill, first_room);
    first_place  = first_try && (first_room != '0);
    second_open  = first_place ? (second_room & ~first_bank) : second_room;
    second_bank  = fewest(second_fill, second_open);
    second_place = second_try && (second_open != '0);
    class_drops  = 2'(class_early)
                 + 2'(class_valid && !first_place)
                 + 2'(class_valid && class_boundary && !second_place);
  end

  // ---------------------------------------------------------------------------
  // Slot ring update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      busy               <= '0;
      claimed            <= '0;
      started            <= 1'b0;
      slices_since_start <= '0;
    end else begin
      started            <= 1'b1;
      slices_since_start <= since_now;

      if (slot_release) begin
        busy[slot_release_index] <= 1'b0;
      end

      if (tb_set) begin
        busy    <= '0;
        claimed <= '0;
      end

      if (claim) begin
        if (!busy[claim_slot] || tb_set) begin
          busy[claim_slot]    <= 1'b1;
          claimed[claim_slot] <= 1'b1;
        end else begin
          claimed[claim_slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    last_slice <= tb_slice;
    if (claim && (!busy[claim_slot] || tb_set)) begin
      owner[claim_slot] <= tb_slice[SLICE_W-1:SLOT_W];
    end
  end

  // A claim only meets a write to its own slot on a set, when the write is discarded.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (rst || tb_set || (claim && (claim_slot == SLOT_W'(slot)) && !busy[slot])) begin
          fill[slot][b] <= '0;
        end else if (first_place && first_bank[b] && (class_first_slot == SLOT_W'(slot))) begin
          fill[slot][b] <= first_fill[b*FILL_W +: FILL_W] + 1'b1;
        end else if (second_place && second_bank[b] && (class_second_slot == SLOT_W'(slot))) begin
          fill[slot][b] <= second_fill[b*FILL_W +: FILL_W] + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write requests
  // ---------------------------------------------------------------------------
  // Fill counts move in the bank-choice cycle and the write reaches the macro in
  // the next one. A copy that is not late was classified while its slice was not
  // aged, so the readout finds the slice aged in the bank-choice cycle at the
  // earliest. The readout samples the fill no earlier than the cycle after that,
  // when the count already holds the copy, and it never reads a bank while wr_en
  // is high, so every read of the word comes after the write.
  logic [STORE_W-1:0] encoded_word;
  logic [STORE_W-1:0] write_word;

  /* verilator lint_off PINCONNECTEMPTY */
  lane_secded u_encoder (
    .encode_data   (class_word),
    .encode_word   (encoded_word),
    .decode_word   ('0),
    .decode_data   (),
    .decode_single (),
    .decode_double ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= '0;
    end else begin
      // a set empties the ring, so the copies of this stage are not written
      for (int b = 0; b < BANKS; b++) begin
        wr_en[b] <= ((first_place && first_bank[b]) || (second_place && second_bank[b])) && !tb_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (first_place && first_bank[b]) begin
        wr_addr[b*BANK_ADDR_W +: BANK_ADDR_W] <= {class_first_slot, first_fill[b*FILL_W +: FILL_W-1]};
      end else begin
        wr_addr[b*BANK_ADDR_W +: BANK_ADDR_W] <= {class_second_slot, second_fill[b*FILL_W +: FILL_W-1]};
      end
    end
    write_word <= encoded_word;
  end

  // both copies are the same word, so one register feeds every bank
  assign wr_data = {BANKS{write_word}};

  // ---------------------------------------------------------------------------
  // Drop counts
  // ---------------------------------------------------------------------------
  logic [1:0]        pending_drops;
  logic [SLOT_W-1:0] pending_slot;
  logic [DROP_W-1:0] drops [SLOTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_drops <= '0;
    end else begin
      pending_drops <= tb_set ? 2'd0 : class_drops;
    end
    pending_slot <= class_drop_slot;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [2:0]        added;
      logic [DROP_W:0]   sum;
      added = '0;
      if (tb_slice[SLOT_W-1:0] == SLOT_W'(slot)) begin
        added = added + full_drops;
      end
      if (pending_slot == SLOT_W'(slot)) begin
        added = added + 3'(pending_drops);
      end
      sum = {1'b0, drops[slot]} + (DROP_W+1)'(added);
      if (rst || tb_set) begin
        drops[slot] <= '0;
      end else if (drop_clear && (drop_query == SLOT_W'(slot))) begin
        drops[slot] <= DROP_W'(added);
      end else if (sum[DROP_W]) begin
        drops[slot] <= '1;
      end else begin
        drops[slot] <= sum[DROP_W-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queries
  // ---------------------------------------------------------------------------
  always_comb begin
    slot_busy  = busy[slot_query];
    slot_owner = owner[slot_query];
    for (int b = 0; b < BANKS; b++) begin
      slot_fill[b*FILL_W +: FILL_W] = fill[slot_query][b];
    end
    drop_count = drops[drop_query];
  end

endmodule
