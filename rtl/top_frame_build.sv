// =============================================================================
// top_frame_build.sv    Lane input queues, frame rings and end queues
// =============================================================================

module top_frame_build
  import roi_pkg::*;
#(
  localparam int RING_COUNT_W = $clog2(FRAME_RING_WORDS) + 1
)
(
  input  logic                                clk,
  input  logic                                rst,

  // lane transfers, ignored while the lanes' reset settles
  input  logic                                lane_settle,
  input  logic [LANES-1:0]                    lane_valid,
  input  logic [LANES-1:0]                    lane_hit,
  input  logic [LANES-1:0]                    lane_end,
  input  logic [LANES-1:0][WORD_W-1:0]        lane_data,
  input  logic [LANES-1:0][END_W-1:0]         lane_end_info,
  output logic [LANES-1:0]                    lane_ready,

  // time set from the downlink, one cycle after decode
  input  logic                                time_set,
  input  logic [SLICE_W-1:0]                  time_slice,

  // ring writes to the frame buffer
  output logic                                write_enable,
  output logic [8:0]                          write_address,
  output logic [WORD_W-1:0]                   write_data,

  // end queues and rings to the uplink
  output logic [LANES-1:0]                    end_available,
  output logic [LANES-1:0][RING_COUNT_W-1:0]  end_count,
  output logic [LANES-1:0][END_W-1:0]         end_info,
  input  logic                                end_pop,
  input  logic [LANES-1:0][RING_COUNT_W-1:0]  read_pointer,

  // time-set flush
  input  logic                                frame_busy,
  output logic                                flush_block,
  output logic                                discard,
  output logic [SLICE_W-1:0]                  restart_slice
);

  // A transfer reaches the queue four cycles after the credit decision, so
  // three earlier grants and the current one may still be on their way.
  localparam int QUEUE_DEPTH  = 5;
  localparam int IN_FLIGHT    = 4;
  localparam int QUEUE_PTR_W  = 3;
  localparam int QUEUE_CNT_W  = 3;
  localparam int END_PTR_W    = 2;
  localparam int RING_W       = RING_COUNT_W - 1;
  localparam int UPPER_W      = TICK_W - TIME_W;
  localparam int WORD_DATA_W  = 2 + UPPER_W + HIT_W;
  // Stale transfers reach the queues by decode plus 4, and the spec's
  // earliest restart is decode plus 8. The discard comes at decode plus 9.
  localparam int FLUSH_CYCLES = 7;

  typedef struct packed {
    logic [1:0]          link;
    logic [UPPER_W-1:0]  le_upper;
    logic [HIT_W-1:0]    hit_word;
    logic [END_W-1:0]    end_info;
  } entry_t;

  typedef struct packed {
    logic hit;
    logic slice_end;
  } kind_t;

  typedef struct packed {
    logic [RING_COUNT_W-1:0] count;
    logic [END_W-1:0]        end_info;
  } end_entry_t;

  // ---------------------------------------------------------------------------
  // Time-set flush
  // ---------------------------------------------------------------------------
  logic       flushing;
  logic [2:0] flush_timer;

  assign flush_block = flushing || time_set;
  assign discard     = flushing && (flush_timer == 3'(FLUSH_CYCLES)) && !frame_busy && !time_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing    <= 1'b0;
      flush_timer <= '0;
    end else if (time_set) begin
      flushing    <= 1'b1;
      flush_timer <= '0;
    end else if (discard) begin
      flushing    <= 1'b0;
    end else if (flushing && (flush_timer != 3'(FLUSH_CYCLES))) begin
      flush_timer <= flush_timer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (time_set) begin
      restart_slice <= time_slice;
    end
  end

  function automatic logic [QUEUE_PTR_W-1:0] queue_next(input logic [QUEUE_PTR_W-1:0] pointer);
    if (pointer == QUEUE_PTR_W'(QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-lane word store
  // ---------------------------------------------------------------------------
  // Each store is read through a registered copy of the take pointer, one
  // cycle after the take, so no path runs from a store through the arbiter,
  // or from the arbiter back to a store, within one cycle.
  logic [LANES-1:0]        queue_push;
  logic [QUEUE_PTR_W-1:0]  queue_write_ptr [LANES];
  logic [QUEUE_PTR_W-1:0]  queue_take_ptr [LANES];
  logic [WORD_DATA_W-1:0]  taken_word [LANES];
  logic [END_W-1:0]        taken_end_info [LANES];

  assign queue_push = lane_valid & {LANES{!flush_block && !lane_settle}};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_store
    entry_t                 store [QUEUE_DEPTH];
    entry_t                 taken;
    logic [QUEUE_PTR_W-1:0] write_ptr;
    logic [QUEUE_PTR_W-1:0] read_ptr;

    always_ff @(posedge clk) begin
      if (queue_push[lane]) begin
        store[write_ptr] <= {lane_data[lane][61:45], lane_data[lane][HIT_W-1:0], lane_end_info[lane]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst || discard) begin
        write_ptr <= '0;
      end else if (queue_push[lane]) begin
        write_ptr <= queue_next(write_ptr);
      end
    end

    // take pointer, one cycle late
    always_ff @(posedge clk) begin
      read_ptr <= queue_take_ptr[lane];
    end

    assign taken                 = store[read_ptr];
    assign queue_write_ptr[lane] = write_ptr;
    assign taken_word[lane]      = {taken.link, taken.le_upper, taken.hit_word};
    assign taken_end_info[lane]  = taken.end_info;
  end

  // ---------------------------------------------------------------------------
  // Per-lane queue control, ring pointer and end queue
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]        ring_full;
  logic [LANES-1:0]        write_want;
  logic [LANES-1:0]        write_grant;
  logic [RING_COUNT_W-1:0] ring_write_ptr [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kind_t                   kinds [QUEUE_DEPTH];
    kind_t                   next_kind;
    logic [QUEUE_PTR_W-1:0]  take_ptr;
    logic [QUEUE_CNT_W-1:0]  waiting;
    logic                    next_hit;
    logic                    next_end;
    logic                    take;
    logic                    ready;
    logic [RING_COUNT_W-1:0] ring_ptr;
    logic [RING_COUNT_W-1:0] read_ptr;
    logic [RING_COUNT_W-1:0] slice_count;
    end_entry_t              end_queue [END_QUEUE_DEPTH];
    logic [END_PTR_W-1:0]    end_write_ptr;
    logic [END_PTR_W-1:0]    end_read_ptr;
    logic [END_PTR_W:0]      end_queue_count;
    logic                    end_full;
    logic                    end_write;
    logic [RING_COUNT_W-1:0] end_write_count;
    end_entry_t              end_head;

    // transfer kinds for the arbiter
    always_ff @(posedge clk) begin
      if (queue_push[lane]) begin
        kinds[queue_write_ptr[lane]] <= {lane_hit[lane], lane_end[lane]};
      end
    end

    assign next_kind = kinds[take_ptr];
    assign next_hit  = (waiting != '0) && next_kind.hit;
    assign next_end  = (waiting != '0) && next_kind.slice_end;

    always_ff @(posedge clk) begin
      if (rst || discard) begin
        take_ptr <= '0;
        waiting  <= '0;
      end else begin
        if (take) begin
          take_ptr <= queue_next(take_ptr);
        end
        waiting <= waiting + QUEUE_CNT_W'(queue_push[lane]) - QUEUE_CNT_W'(take);
      end
    end

    assign queue_take_ptr[lane] = take_ptr;

    // A taken word leaves the store in the next cycle, when its slot may be
    // written again, so the credit counts only the words not yet taken.
    always_ff @(posedge clk) begin
      if (rst) begin
        ready <= 1'b0;
      end else begin
        ready <= !flush_block && (waiting <= QUEUE_CNT_W'(QUEUE_DEPTH - IN_FLIGHT));
      end
    end

    assign lane_ready[lane] = ready;

    // The read pointer comes from the uplink across the frame buffer and is
    // registered first. A pointer a cycle late can only hold a write back.
    always_ff @(posedge clk) begin
      if (rst || discard) begin
        read_ptr <= '0;
      end else begin
        read_ptr <= read_pointer[lane];
      end
    end

    assign ring_write_ptr[lane] = ring_ptr;
    assign ring_full[lane]      = (ring_ptr[RING_W] != read_ptr[RING_W]) && (ring_ptr[RING_W-1:0] == read_ptr[RING_W-1:0]);
    assign write_want[lane]     = next_hit && !ring_full[lane] && !(next_end && end_full);
    assign take                 = next_hit ? write_grant[lane] : ((waiting != '0) && !(next_end && end_full));

    always_ff @(posedge clk) begin
      if (rst || discard) begin
        ring_ptr <= '0;
      end else if (write_grant[lane]) begin
        ring_ptr <= ring_ptr + 1'b1;
      end
    end

    // slice hit count, and the end stored a cycle after its take
    assign end_full = ((end_queue_count + (END_PTR_W+1)'(end_write)) == (END_PTR_W+1)'(END_QUEUE_DEPTH));

    always_ff @(posedge clk) begin
      end_write_count <= slice_count + RING_COUNT_W'(next_kind.hit);
    end

    always_ff @(posedge clk) begin
      if (end_write) begin
        end_queue[end_write_ptr] <= {end_write_count, taken_end_info[lane]};
      end
    end

    // An end still on its way to an empty queue is offered directly, so the
    // uplink sees it in the cycle after its take.
    assign end_head            = (end_queue_count == '0) ? {end_write_count, taken_end_info[lane]} : end_queue[end_read_ptr];
    assign end_available[lane] = (end_queue_count != '0) || end_write;
    assign end_count[lane]     = end_head.count;
    assign end_info[lane]      = end_head.end_info;

    always_ff @(posedge clk) begin
      if (rst || discard) begin
        slice_count     <= '0;
        end_write       <= 1'b0;
        end_write_ptr   <= '0;
        end_read_ptr    <= '0;
        end_queue_count <= '0;
      end else begin
        end_write <= take && next_end;
        if (take && next_end) begin
          slice_count <= '0;
        end else if (write_grant[lane]) begin
          slice_count <= slice_count + 1'b1;
        end
        if (end_write) begin
          end_write_ptr <= end_write_ptr + 1'b1;
        end
        if (end_pop) begin
          end_read_ptr <= end_read_ptr + 1'b1;
        end
        end_queue_count <= end_queue_count + (END_PTR_W+1)'(end_write) - (END_PTR_W+1)'(end_pop);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring write, one lane a cycle, round-robin
  // ---------------------------------------------------------------------------
  logic [1:0]        grant_lane;
  logic [1:0]        last_lane;
  logic [1:0]        candidate;
  logic [RING_W-1:0] write_slot;
  logic              stage_valid;
  logic [1:0]        stage_lane;
  logic [RING_W-1:0] stage_slot;

  always_comb begin
    grant_lane = last_lane;
    for (int step = LANES; step >= 1; step--) begin
      candidate = last_lane + 2'(step);
      if (write_want[candidate]) begin
        grant_lane = candidate;
      end
    end
    write_grant             = '0;
    write_grant[grant_lane] = |write_want;
    write_slot              = RING_W'(ring_write_ptr[grant_lane]);
  end

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      last_lane   <= '0;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= |write_want;
      if (|write_want) begin
        last_lane <= grant_lane;
      end
    end
  end

  // granted lane and slot
  always_ff @(posedge clk) begin
    stage_lane <= grant_lane;
    stage_slot <= write_slot;
  end

  // A hit reaches the macro two cycles after its grant, and the uplink reads
  // it no earlier than three cycles after the take of its slice end.
  always_ff @(posedge clk) begin
    if (rst || discard) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= stage_valid;
    end
  end

  // write register beside the frame buffer, fed from the granted lane's store
  always_ff @(posedge clk) begin
    write_address <= {stage_lane, stage_slot};
    write_data    <= {stage_lane, taken_word[stage_lane][WORD_DATA_W-1:HIT_W], 5'b0, taken_word[stage_lane][HIT_W-1:0]};
  end

endmodule
