// =============================================================================
// lane_out.sv    Lane transfers of hits and slice ends
// =============================================================================

module lane_out
  import roi_pkg::*;
#(
  localparam int KEY_W   = 36,
  localparam int UPPER_W = TICK_W - TIME_W
)
(
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,
  input  logic [1:0]         lane_id,

  // sorter
  input  logic               send_valid,
  input  logic               send_hit,
  input  logic               send_end,
  input  logic [KEY_W-1:0]   send_key,
  input  logic [UPPER_W-1:0] send_upper,
  input  logic [TIME_W-1:0]  send_first_tick,
  input  logic [SLOT_W-1:0]  send_slot,
  input  logic               send_overflow,
  input  logic               send_uncorrectable,
  output logic               send_ready,

  // drop counts
  output logic [SLOT_W-1:0]  drop_query,
  input  logic [DROP_W-1:0]  drop_count,
  output logic               drop_clear,

  // transfers to the top
  output logic               out_valid,
  output logic               out_hit,
  output logic               out_end,
  output logic [WORD_W-1:0]  out_data,
  output logic [END_W-1:0]   out_end_info,
  input  logic               out_ready
);

  // ---------------------------------------------------------------------------
  // Credit
  // ---------------------------------------------------------------------------
  logic credit;
  logic fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= out_ready;
    end
  end

  assign send_ready = credit;
  assign fire       = send_valid && credit && !flush;

  // ---------------------------------------------------------------------------
  // Drop count of the ending slice
  // ---------------------------------------------------------------------------
  assign drop_query = send_slot;
  assign drop_clear = fire && send_end;

  // ---------------------------------------------------------------------------
  // Hit word
  // ---------------------------------------------------------------------------
  logic [OFFSET_W-1:0] offset;
  logic [1:0]          link;
  hit_t                hit;
  frame_hit_t          word;
  slice_end_t          end_info;

  // leading edge rebuilt from the slice's first tick and the offset in the key
  always_comb begin
    {offset, link, hit.column, hit.row, hit.te, hit.header} = send_key;
    hit.le = send_first_tick + TIME_W'(offset);

    word.lane     = lane_id;
    word.link     = link;
    word.le_upper = send_upper;
    word.zero     = '0;
    word.hit      = hit;

    end_info.uncorrectable = send_uncorrectable;
    end_info.overflow      = send_overflow;
    end_info.drops         = drop_count;
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
      out_hit   <= 1'b0;
      out_end   <= 1'b0;
    end else begin
      out_valid <= fire;
      out_hit   <= fire && send_hit;
      out_end   <= fire && send_end;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && send_hit) begin
      out_data <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && send_end) begin
      out_end_info <= end_info;
    end
  end

endmodule
