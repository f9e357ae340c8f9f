// =============================================================================
// top_timebase.sv    Tick, slice and offset counters
// =============================================================================

module top_timebase
  import roi_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // time set from the downlink, one cycle after decode
  input  logic                set,
  input  logic [TICK_W-1:0]   set_tick,
  input  logic [SLICE_W-1:0]  set_slice,
  input  logic [OFFSET_W-1:0] set_offset,

  // to the lanes
  output logic [TICK_W-1:0]   tb_tick,
  output logic [SLICE_W-1:0]  tb_slice,
  output logic [OFFSET_W-1:0] tb_offset,
  output logic                tb_set
);

  localparam logic [4:0]          ACC_STEP     = 5'(TICK_STEP_NUM);
  localparam logic [4:0]          ACC_MODULUS  = 5'(TICK_STEP_DEN);
  localparam logic [OFFSET_W-1:0] OFFSET_WRAP  = OFFSET_W'(SLICE_STRIDE);

  logic                set_pending;
  logic [4:0]          accumulator;
  logic [TICK_W-1:0]   tick;
  logic [SLICE_W-1:0]  slice;
  logic [OFFSET_W-1:0] offset;

  // ---------------------------------------------------------------------------
  // Step of 1 or 2 ticks
  // ---------------------------------------------------------------------------
  logic [4:0]          accumulator_sum;
  logic                double_step;
  logic [4:0]          accumulator_next;
  logic [OFFSET_W:0]   offset_sum;
  logic                offset_wrap;

  always_comb begin
    accumulator_sum = accumulator + ACC_STEP;
    double_step     = (accumulator_sum >= ACC_MODULUS);
    if (double_step) begin
      accumulator_next = accumulator_sum - ACC_MODULUS;
    end else begin
      accumulator_next = accumulator_sum;
    end

    offset_sum  = {1'b0, offset} + {{OFFSET_W{1'b0}}, 1'b1} + {{OFFSET_W{1'b0}}, double_step};
    offset_wrap = (offset_sum >= {1'b0, OFFSET_WRAP});
  end

  // ---------------------------------------------------------------------------
  // Next values
  // ---------------------------------------------------------------------------
  // The downlink payload holds through the cycle after the set pulse, so it
  // is loaded from there with the one-cycle delay that the set needs.
  logic [4:0]          accumulator_load;
  logic [TICK_W-1:0]   tick_next;
  logic [SLICE_W-1:0]  slice_next;
  logic [OFFSET_W-1:0] offset_next;

  always_comb begin
    if (set_pending) begin
      accumulator_load = '0;
      tick_next        = set_tick;
      slice_next       = set_slice;
      offset_next      = set_offset;
    end else begin
      accumulator_load = accumulator_next;
      tick_next        = tick + (double_step ? TICK_W'(2) : TICK_W'(1));
      if (offset_wrap) begin
        offset_next = OFFSET_W'(offset_sum - {1'b0, OFFSET_WRAP});
        slice_next  = slice + 1'b1;
      end else begin
        offset_next = OFFSET_W'(offset_sum);
        slice_next  = slice;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // The counters themselves are the top's boundary register, so the lanes
  // can register the time base twice on its way across the lane and still
  // see it two cycles late.
  always_ff @(posedge clk) begin
    if (rst) begin
      set_pending <= 1'b0;
      accumulator <= '0;
      tick        <= '0;
      slice       <= '0;
      offset      <= '0;
      tb_set      <= 1'b0;
    end else begin
      set_pending <= set;
      accumulator <= accumulator_load;
      tick        <= tick_next;
      slice       <= slice_next;
      offset      <= offset_next;
      tb_set      <= set_pending;
    end
  end

  assign tb_tick   = tick;
  assign tb_slice  = slice;
  assign tb_offset = offset;

endmodule
