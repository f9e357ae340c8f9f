// =============================================================================
// top_uplink.sv    Frame sequencer, CRC and uplink output
// =============================================================================

module top_uplink
  import roi_pkg::*;
#(
  localparam int RING_COUNT_W = $clog2(FRAME_RING_WORDS) + 1
)
(
  input  logic                                clk,
  input  logic                                rst,

  // end queues and rings
  input  logic [LANES-1:0]                    end_available,
  input  logic [LANES-1:0][RING_COUNT_W-1:0]  end_count,
  input  logic [LANES-1:0][END_W-1:0]         end_info,
  output logic                                end_pop,
  output logic [LANES-1:0][RING_COUNT_W-1:0]  read_pointer,

  // frame buffer reads, data two cycles after the read
  output logic                                read_enable,
  output logic [8:0]                          read_address,
  input  logic [WORD_W-1:0]                   read_data,

  // time-set flush
  input  logic                                flush_block,
  input  logic                                discard,
  input  logic [SLICE_W-1:0]                  restart_slice,
  output logic                                frame_busy,

  // downlink error flag
  input  logic                                downlink_error,
  output logic                                error_take,

  // uplink pins
  output logic                                ul_valid,
  output logic [WORD_W-1:0]                   ul_data,
  input  logic                                ul_ready
);

  localparam int RING_W      = RING_COUNT_W - 1;
  localparam int OUT_DEPTH   = 4;
  localparam int OUT_PTR_W   = 2;
  localparam int OUT_CNT_W   = 3;
  localparam int CAPACITY    = OUT_DEPTH + 1;
  localparam int CRC_W       = 32;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    HITS,
    TRAILER
  } state_t;

  typedef enum logic [1:0] {
    WORD_NONE,
    WORD_HEADER,
    WORD_HIT,
    WORD_TRAILER
  } word_kind_t;

  // ---------------------------------------------------------------------------
  // CRC-32 over one 64-bit word
  // ---------------------------------------------------------------------------
  function automatic logic [CRC_W-1:0] crc_serial(input logic [CRC_W-1:0] crc, input logic [WORD_W-1:0] data);
    logic [CRC_W-1:0] state;
    logic             feedback;
    state = crc;
    for (int i = WORD_W - 1; i >= 0; i--) begin
      feedback = state[CRC_W-1] ^ data[i];
      state    = {state[CRC_W-2:0], 1'b0};
      if (feedback) begin
        state = state ^ CRC_POLY;
      end
    end
    return state;
  endfunction

  // A step is linear and splits into a state part and a data part. Row j of
  // a matrix holds the inputs of CRC bit j.
  function automatic logic [CRC_W*CRC_W-1:0] state_matrix();
    logic [CRC_W*CRC_W-1:0] matrix;
    logic [CRC_W-1:0]       unit;
    logic [CRC_W-1:0]       column;
    matrix = '0;
    for (int k = 0; k < CRC_W; k++) begin
      unit    = '0;
      unit[k] = 1'b1;
      column  = crc_serial(unit, '0);
      for (int j = 0; j < CRC_W; j++) begin
        matrix[j*CRC_W + k] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [CRC_W*WORD_W-1:0] data_matrix();
    logic [CRC_W*WORD_W-1:0] matrix;
    logic [WORD_W-1:0]       unit;
    logic [CRC_W-1:0]        column;
    matrix = '0;
    for (int k = 0; k < WORD_W; k++) begin
      unit    = '0;
      unit[k] = 1'b1;
      column  = crc_serial('0, unit);
      for (int j = 0; j < CRC_W; j++) begin
        matrix[j*WORD_W + k] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [CRC_W*CRC_W-1:0]  STATE_MATRIX = state_matrix();
  localparam logic [CRC_W*WORD_W-1:0] DATA_MATRIX  = data_matrix();
  localparam logic [CRC_W-1:0]        INIT_PART    = crc_serial(CRC_INIT, '0);

  function automatic logic [CRC_W-1:0] state_part(input logic [CRC_W-1:0] state);
    logic [CRC_W-1:0] part;
    for (int j = 0; j < CRC_W; j++) begin
      part[j] = ^(STATE_MATRIX[j*CRC_W +: CRC_W] & state);
    end
    return part;
  endfunction

  function automatic logic [CRC_W-1:0] data_part(input logic [WORD_W-1:0] data);
    logic [CRC_W-1:0] part;
    for (int j = 0; j < CRC_W; j++) begin
      part[j] = ^(DATA_MATRIX[j*WORD_W +: WORD_W] & data);
    end
    return part;
  endfunction

  // ---------------------------------------------------------------------------
  // Output credit
  // ---------------------------------------------------------------------------
  logic                 stage1_valid;
  logic                 stage2_valid;
  word_kind_t           stage1_kind;
  word_kind_t           stage2_kind;
  logic [OUT_CNT_W-1:0] out_count;
  logic                 output_valid;
  logic                 issue_ok;

  // every word issued or in flight must find room without counting pops
  assign issue_ok = (out_count + OUT_CNT_W'(output_valid) + OUT_CNT_W'(stage1_valid) + OUT_CNT_W'(stage2_valid))
                  < OUT_CNT_W'(CAPACITY);

  // ---------------------------------------------------------------------------
  // Frame sequencer
  // ---------------------------------------------------------------------------
  state_t                             state;
  logic [RING_COUNT_W-1:0]            frame_count [LANES];
  logic [RING_COUNT_W-1:0]            pointer [LANES];
  logic [LANES-1:0]                   overflow;
  logic [LANES-1:0]                   uncorrectable;
  logic [LANES*DROP_W-1:0]            drops;
  logic                               frame_error;
  logic                               frame_restart;
  logic                               restart_flag;
  logic [FRAME_COUNTER_W-1:0]         frame_counter;
  logic [1:0]                         lane;
  logic [RING_COUNT_W-1:0]            words_left;
  logic [WORD_W-1:0]                  header_word;

  logic                               capture;
  logic                               issue;
  word_kind_t                         issue_kind;
  logic [LANES-1:0]                   lane_nonzero;
  logic [LANES-1:0]                   lanes_after;
  logic                               next_found;
  logic [1:0]                         next_lane;
  logic                               first_found;
  logic [1:0]                         first_lane;
  logic [COUNT_W-1:0]                 hit_count;
  logic [RING_W-1:0]                  read_slot;

  always_comb begin
    capture = (&end_available) && !flush_block
           && ((state == IDLE) || ((state == TRAILER) && issue_ok));

    issue      = issue_ok && (state != IDLE);
    issue_kind = WORD_NONE;
    case (state)
      HEADER:  issue_kind = WORD_HEADER;
      HITS:    issue_kind = WORD_HIT;
      TRAILER: issue_kind = WORD_TRAILER;
      default: issue_kind = WORD_NONE;
    endcase

    // next lane holding hits
    for (int index = 0; index < LANES; index++) begin
      lane_nonzero[index] = (frame_count[index] != '0);
      lanes_after[index]  = lane_nonzero[index] && (2'(index) > lane);
    end
    first_found = |lane_nonzero;
    first_lane  = '0;
    next_found  = |lanes_after;
    next_lane   = '0;
    for (int index = LANES - 1; index >= 0; index--) begin
      if (lane_nonzero[index]) begin
        first_lane = 2'(index);
      end
      if (lanes_after[index]) begin
        next_lane = 2'(index);
      end
    end

    hit_count = '0;
    for (int index = 0; index < LANES; index++) begin
      hit_count = hit_count + COUNT_W'(frame_count[index]);
    end

    read_slot = RING_W'(pointer[lane]);
  end

  // ---------------------------------------------------------------------------
  // Per-lane slice ends and ring read pointers
  // ---------------------------------------------------------------------------
  for (genvar index = 0; index < LANES; index++) begin : g_lane
    logic [END_W-1:0] info;

    always_ff @(posedge clk) begin
      if (capture) begin
        frame_count[index] <= end_count[index];
        info               <= end_info[index];
      end
    end

    assign overflow[index]               = info[END_W-2];
    assign uncorrectable[index]          = info[END_W-1];
    assign drops[index*DROP_W +: DROP_W] = info[DROP_W-1:0];

    always_ff @(posedge clk) begin
      if (rst || discard) begin
        pointer[index] <= '0;
      end else if (read_enable && (lane == 2'(index))) begin
        pointer[index] <= pointer[index] + 1'b1;
      end
    end

    assign read_pointer[index] = pointer[index];
  end

  assign end_pop      = capture;
  assign error_take   = capture;
  assign frame_busy   = (state != IDLE);
  assign read_enable  = issue && (state == HITS);
  assign read_address = {lane, read_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      restart_flag  <= 1'b0;
      frame_counter <= '0;
    end else begin
      if (discard) begin
        restart_flag  <= 1'b1;
        frame_counter <= restart_slice;
      end else if (capture) begin
        restart_flag <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (capture) begin
            state <= HEADER;
          end
        end

        HEADER: begin
          if (issue) begin
            frame_counter <= frame_counter + 1'b1;
            if (first_found) begin
              state <= HITS;
            end else begin
              state <= TRAILER;
            end
          end
        end

        HITS: begin
          if (issue) begin
            if ((words_left == RING_COUNT_W'(1)) && !next_found) begin
              state <= TRAILER;
            end
          end
        end

        default: begin
          if (issue && capture) begin
            state <= HEADER;
          end else if (issue) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      frame_error   <= downlink_error;
      frame_restart <= restart_flag;
    end
    if (issue && (state == HEADER)) begin
      header_word <= {frame_counter, hit_count, frame_restart, frame_error, overflow, uncorrectable, drops};
      lane        <= first_lane;
      words_left  <= frame_count[first_lane];
    end
    if (issue && (state == HITS)) begin
      words_left <= words_left - 1'b1;
      if (words_left == RING_COUNT_W'(1)) begin
        lane       <= next_lane;
        words_left <= frame_count[next_lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline and CRC
  // ---------------------------------------------------------------------------
  logic [CRC_W-1:0]    crc;
  logic [CRC_W-1:0]    crc_next;
  logic [CRC_W-1:0]    crc_current;
  logic [CRC_W-1:0]    header_part;
  logic [CRC_W-1:0]    stage2_part;
  logic [CRC_W-1:0]    stage3_part;
  logic                stage3_update;
  logic                stage3_first;
  logic [WORD_W-1:0]   stage2_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
      stage3_update <= 1'b0;
    end else begin
      stage1_valid  <= issue;
      stage2_valid  <= stage1_valid;
      stage3_update <= stage2_valid && (stage2_kind != WORD_TRAILER);
    end
  end

  always_ff @(posedge clk) begin
    stage1_kind  <= issue_kind;
    stage2_kind  <= stage1_kind;
    stage3_first <= (stage2_kind == WORD_HEADER);
  end

  // The data part of each word is registered before it meets the state, and
  // the CRC register lags the output queue by a cycle. The trailer therefore
  // includes the step still in flight.
  always_ff @(posedge clk) begin
    header_part <= data_part(header_word) ^ INIT_PART;
    stage3_part <= stage2_part;
  end

  always_comb begin
    if (stage2_kind == WORD_HEADER) begin
      stage2_part = header_part;
    end else begin
      stage2_part = data_part(read_data);
    end

    if (stage3_first) begin
      crc_next = stage3_part;
    end else begin
      crc_next = state_part(crc) ^ stage3_part;
    end

    if (stage3_update) begin
      crc_current = crc_next;
    end else begin
      crc_current = crc;
    end

    case (stage2_kind)
      WORD_HEADER:  stage2_word = header_word;
      WORD_TRAILER: stage2_word = {{(WORD_W-CRC_W){1'b0}}, crc_current};
      default:      stage2_word = read_data;
    endcase
  end

  always_ff @(posedge clk) begin
    crc <= crc_current;
  end

  // ---------------------------------------------------------------------------
  // Output queue and uplink registers
  // ---------------------------------------------------------------------------
  logic [OUT_DEPTH-1:0][WORD_W-1:0] out_queue;
  logic [OUT_PTR_W-1:0]             out_write_ptr;
  logic [OUT_PTR_W-1:0]             out_read_ptr;
  logic                             out_pop;

  assign out_pop = (out_count != '0) && (!output_valid || ul_ready);

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      out_queue[out_write_ptr] <= stage2_word;
    end
    if (out_pop) begin
      ul_data <= out_queue[out_read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_write_ptr <= '0;
      out_read_ptr  <= '0;
      out_count     <= '0;
      output_valid  <= 1'b0;
    end else begin
      if (stage2_valid) begin
        out_write_ptr <= out_write_ptr + 1'b1;
      end
      if (out_pop) begin
        out_read_ptr <= out_read_ptr + 1'b1;
      end
      out_count <= out_count + OUT_CNT_W'(stage2_valid) - OUT_CNT_W'(out_pop);
      if (out_pop) begin
        output_valid <= 1'b1;
      end else if (ul_ready) begin
        output_valid <= 1'b0;
      end
    end
  end

  // The register's reset acts at the end of the first reset cycle, so the
  // port is gated to take no word while the logic behind it is in reset.
  assign ul_valid = output_valid && !rst;

endmodule
