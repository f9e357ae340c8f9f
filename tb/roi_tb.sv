// =============================================================================
// roi_tb.sv    Self-checking top-level testbench of Pantino-ROI
// =============================================================================

`timescale 1ns/1ps

module roi_tb;
  import roi_pkg::*;

  // ---------------------------------------------------------------------------
  // Vector records (model/gen_vectors.py)
  // ---------------------------------------------------------------------------
  localparam int STIM_DEPTH  = 65536;
  localparam int EXP_DEPTH   = 32768;
  localparam int MAX_FRAMES  = 4096;
  localparam int MAX_EPOCHS  = 32;
  localparam int MAX_EVENTS  = 1024;
  localparam int MAX_TAP     = 64;
  localparam int MAX_TWINS   = 8;

  localparam logic [3:0] KIND_LINK     = 4'h1;
  localparam logic [3:0] KIND_DOWNLINK = 4'h2;
  localparam logic [3:0] KIND_CONTROL  = 4'h3;
  localparam logic [3:0] KIND_END      = 4'hF;

  localparam logic [7:0] CTL_RST_N           = 8'h01;
  localparam logic [7:0] CTL_TRST_N          = 8'h02;
  localparam logic [7:0] CTL_UL_READY        = 8'h03;
  localparam logic [7:0] CTL_TAP             = 8'h04;
  localparam logic [7:0] CTL_TIME_SET        = 8'h05;
  localparam logic [7:0] CTL_DOWNLINK_ERROR  = 8'h06;
  localparam logic [7:0] CTL_FIGURE          = 8'h07;
  localparam logic [7:0] CTL_OVERFLOW        = 8'h08;
  localparam logic [7:0] CTL_TOTALS          = 8'h09;
  localparam logic [7:0] CTL_TWIN            = 8'h0A;

  localparam logic [3:0] TAP_RESET   = 4'h0;
  localparam logic [3:0] TAP_IR      = 4'h1;
  localparam logic [3:0] TAP_IDCODE  = 4'h2;
  localparam logic [3:0] TAP_BYPASS  = 4'h3;
  localparam logic [3:0] TAP_STATUS  = 4'h4;
  localparam logic [3:0] TAP_PAUSE   = 4'h5;
  localparam logic [3:0] TAP_THROUGH = 4'h6;
  localparam logic [3:0] TAP_RACE    = 4'h7;

  localparam logic [7:0] EXP_EPOCH   = 8'h01;
  localparam logic [7:0] EXP_FRAME   = 8'h02;
  localparam logic [7:0] EXP_HEADER  = 8'h03;
  localparam logic [7:0] EXP_LANE    = 8'h04;
  localparam logic [7:0] EXP_HIT     = 8'h05;
  localparam logic [7:0] EXP_TRAILER = 8'h06;
  localparam logic [7:0] EXP_TOTAL   = 8'h07;
  localparam logic [7:0] EXP_END     = 8'hFF;

  // An old frame may still be taken this many cycles after the BIST
  // instruction updates, while the start crosses into the clk domain.
  localparam int BIST_SWITCH_CYCLES  = 12;
  localparam int RESET_SWITCH_CYCLES = 4;
  localparam int HEADER_MARGIN       = 12;
  localparam int MAX_FAILURES        = 12;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real  period_ns;
  logic clk;
  logic tck;
  int   cycle;
  bit   clock_stopped;

  // A stop holds clk low from its next falling edge, and a restart keeps the
  // edges on the period's grid.
  initial begin
    clk = 1'b0;
    clock_stopped = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    forever begin
      #(period_ns / 2.0);
      if (!clock_stopped || clk) begin
        clk = ~clk;
      end
    end
  end

  // 20 MHz, with a phase that drifts against clk
  initial begin
    tck = 1'b0;
    #3.7;
    forever #25.0 tck = ~tck;
  end

  initial begin
    cycle = -1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                 rst_n;
  logic [LINKS-1:0]     link_valid;
  logic [HIT_W-1:0]     link_data [LINKS];
  logic                 dl_valid;
  logic [15:0]          dl_data;
  logic                 ul_valid;
  logic [WORD_W-1:0]    ul_data;
  logic                 ul_ready;
  logic                 tms;
  logic                 tdi;
  logic                 tdo;
  logic                 trst_n;
  logic                 scan_en;
  logic [CHAINS-1:0]    scan_in;
  logic [CHAINS-1:0]    scan_out;

  roi_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .link0_valid   (link_valid[0]),
    .link0_data    (link_data[0]),
    .link1_valid   (link_valid[1]),
    .link1_data    (link_data[1]),
    .link2_valid   (link_valid[2]),
    .link2_data    (link_data[2]),
    .link3_valid   (link_valid[3]),
    .link3_data    (link_data[3]),
    .link4_valid   (link_valid[4]),
    .link4_data    (link_data[4]),
    .link5_valid   (link_valid[5]),
    .link5_data    (link_data[5]),
    .link6_valid   (link_valid[6]),
    .link6_data    (link_data[6]),
    .link7_valid   (link_valid[7]),
    .link7_data    (link_data[7]),
    .link8_valid   (link_valid[8]),
    .link8_data    (link_data[8]),
    .link9_valid   (link_valid[9]),
    .link9_data    (link_data[9]),
    .link10_valid  (link_valid[10]),
    .link10_data   (link_data[10]),
    .link11_valid  (link_valid[11]),
    .link11_data   (link_data[11]),
    .link12_valid  (link_valid[12]),
    .link12_data   (link_data[12]),
    .link13_valid  (link_valid[13]),
    .link13_data   (link_data[13]),
    .link14_valid  (link_valid[14]),
    .link14_data   (link_data[14]),
    .link15_valid  (link_valid[15]),
    .link15_data   (link_data[15]),
    .dl_valid      (dl_valid),
    .dl_data       (dl_data),
    .ul_valid      (ul_valid),
    .ul_data       (ul_data),
    .ul_ready      (ul_ready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  string       test_name;
  logic [79:0] stimulus [STIM_DEPTH];
  logic [71:0] expected [EXP_DEPTH];
  int          stim_count;
  int          stim_index;
  int          end_cycle;
  bit          loaded;

  int          epoch_count;
  int          epoch_first [MAX_EPOCHS + 1];
  int          epoch_kind [MAX_EPOCHS];
  int          frame_count;
  int          frame_epoch [MAX_FRAMES];
  int          frame_deadline [MAX_FRAMES];
  logic [7:0]  frame_flags [MAX_FRAMES];
  logic [19:0] frame_slice [MAX_FRAMES];
  logic [63:0] frame_header_word [MAX_FRAMES];
  logic [63:0] frame_trailer_word [MAX_FRAMES];
  int          lane_start [MAX_FRAMES][LANES];
  int          lane_hits [MAX_FRAMES][LANES];
  int          lane_copies [MAX_FRAMES][LANES];
  bit          frame_seen [MAX_FRAMES];
  longint      total_drops [LANES];

  int          event_count;
  int          event_time [MAX_EVENTS];
  int          event_state [MAX_EVENTS];
  int          tap_count;
  int          tap_cycle [MAX_TAP];
  logic [43:0] tap_argument [MAX_TAP];
  int          tap_done;
  int          twin_count;
  logic [19:0] twin_slice [MAX_TWINS];
  int          twin_gap [MAX_TWINS];
  int          twin_cycles [MAX_TWINS];
  int          header_cycle [MAX_FRAMES];

  bit          tap_in_reset;
  bit          scan_mode_loaded;
  bit          trace_uplink;
  bit          totals_mode;
  bit          expect_overflow;
  int          figure_start;
  int          figure_end;

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------
  int failures;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %0d failures, run stopped", failures);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Loading
  // ---------------------------------------------------------------------------
  task automatic load_stimulus();
    logic [3:0]  kind;
    logic [7:0]  operation;
    logic [43:0] argument;
    stim_count = 0;
    end_cycle = -1;
    event_count = 0;
    tap_count = 0;
    twin_count = 0;
    totals_mode = 1'b0;
    expect_overflow = 1'b0;
    figure_start = -1;
    figure_end = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      kind = stimulus[i][55:52];
      if (kind == KIND_END) begin
        end_cycle = int'(stimulus[i][79:56]);
        stim_count = i;
        break;
      end
      if (kind != KIND_LINK && kind != KIND_DOWNLINK && kind != KIND_CONTROL) begin
        break;
      end
      if (kind == KIND_CONTROL) begin
        operation = stimulus[i][51:44];
        argument = stimulus[i][43:0];
        if (operation == CTL_DOWNLINK_ERROR && event_count < MAX_EVENTS) begin
          event_time[event_count] = int'(stimulus[i][79:56]);
          event_state[event_count] = 0;
          event_count++;
        end
        if (operation == CTL_TAP && tap_count < MAX_TAP) begin
          tap_cycle[tap_count] = int'(stimulus[i][79:56]);
          tap_argument[tap_count] = argument;
          tap_count++;
        end
        if (operation == CTL_TOTALS) begin
          totals_mode = 1'b1;
        end
        if (operation == CTL_TWIN && twin_count == MAX_TWINS) begin
          fail("too many twin slices in the stimulus");
        end else if (operation == CTL_TWIN) begin
          twin_slice[twin_count] = argument[19:0];
          twin_gap[twin_count] = int'(argument[27:20]);
          twin_cycles[twin_count] = int'(argument[43:28]);
          twin_count++;
        end
        if (operation == CTL_OVERFLOW) begin
          expect_overflow = 1'b1;
        end
      end
    end
  endtask

  task automatic load_expected();
    logic [7:0]  tag;
    logic [63:0] value;
    int          frame;
    int          lane;
    bit          found;
    epoch_count = 0;
    frame_count = 0;
    frame = -1;
    lane = 0;
    found = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      total_drops[l] = 0;
    end
    for (int i = 0; i < EXP_DEPTH; i++) begin
      tag = expected[i][71:64];
      value = expected[i][63:0];
      if (tag == EXP_END) begin
        found = 1'b1;
        break;
      end
      case (tag)
        EXP_EPOCH: begin
          if (epoch_count == MAX_EPOCHS) begin
            fail("too many epochs in the expected file");
            break;
          end
          epoch_first[epoch_count] = frame_count;
          epoch_kind[epoch_count] = int'(value[63:56]);
          epoch_count++;
        end
        EXP_FRAME: begin
          if (frame_count == MAX_FRAMES || epoch_count == 0) begin
            fail("frame table overflow in the expected file");
            break;
          end
          frame = frame_count;
          frame_count++;
          frame_epoch[frame] = epoch_count - 1;
          frame_deadline[frame] = int'(value[63:32]);
          frame_flags[frame] = value[31:24];
          frame_slice[frame] = value[19:0];
          frame_seen[frame] = 1'b0;
          lane = 0;
        end
        EXP_HEADER: begin
          frame_header_word[frame] = value;
        end
        EXP_LANE: begin
          lane_start[frame][lane] = i + 1;
          lane_hits[frame][lane] = int'(value[15:0]);
          lane_copies[frame][lane] = int'(value[47:32]);
          lane++;
        end
        EXP_HIT: begin
        end
        EXP_TRAILER: begin
          frame_trailer_word[frame] = value;
        end
        EXP_TOTAL: begin
          total_drops[value[63:62]] = longint'(value[31:0]);
        end
        default: begin
          fail($sformatf("unknown record %02h at line %0d of the expected file", tag, i + 2));
          break;
        end
      endcase
    end
    epoch_first[epoch_count] = frame_count;
    if (!found) begin
      fail("expected file missing or without its end record");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Startup
  // ---------------------------------------------------------------------------
  initial begin
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    ul_ready = 1'b1;
    dl_valid = 1'b0;
    dl_data = '0;
    link_valid = '0;
    for (int i = 0; i < LINKS; i++) begin
      link_data[i] = '0;
    end
    scan_en = 1'b0;
    scan_in = '0;
    failures = 0;
    loaded = 1'b0;
    stim_index = 0;
    tap_done = 0;
    tap_in_reset = 1'b1;
    scan_mode_loaded = 1'b0;
    trace_uplink = $test$plusargs("trace_uplink");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $readmemh({"tb/vectors/", test_name, ".stim.hex"}, stimulus);
    $readmemh({"tb/vectors/", test_name, ".exp.hex"}, expected);
    load_stimulus();
    load_expected();
    if (end_cycle < 0) begin
      fail("stimulus file missing or without its end record");
      $finish;
    end
    $display("BENCH run %s: %0d stimulus records, %0d frames expected, %0d cycles",
             test_name, stim_count, frame_count, end_cycle);
    loaded = 1'b1;
  end

  // watchdog
  initial begin
    wait (loaded);
    #((end_cycle + 3000) * period_ns);
    fail("watchdog: the run did not finish");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // CRC-32/MPEG-2 over 64-bit words
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] next;
    next = crc;
    for (int i = 63; i >= 0; i--) begin
      if (next[31] ^ word[i]) begin
        next = {next[30:0], 1'b0} ^ CRC_POLY;
      end else begin
        next = {next[30:0], 1'b0};
      end
    end
    return next;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset, BIST and epoch state
  // ---------------------------------------------------------------------------
  int  current_epoch;
  int  next_frame;
  int  time_sets_passed;
  int  time_sets_taken;
  int  reset_fall;
  int  reset_rise;
  bit  bist_active;
  int  bist_start;
  int  bist_release;

  initial begin
    current_epoch = 0;
    next_frame = 0;
    time_sets_passed = 0;
    time_sets_taken = 0;
    reset_fall = 0;
    reset_rise = 1 << 30;
    bist_active = 1'b0;
    bist_start = -1000;
    bist_release = -1000;
  end

  function automatic bit uplink_must_idle();
    if (cycle >= reset_fall + RESET_SWITCH_CYCLES && cycle <= reset_rise + 2) begin
      return 1'b1;
    end
    if (cycle >= bist_start + BIST_SWITCH_CYCLES && (bist_active || cycle <= bist_release + 2)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit uplink_may_break();
    if (cycle >= reset_fall && cycle <= reset_rise + 3) begin
      return 1'b1;
    end
    if (cycle >= bist_start && (bist_active || cycle <= bist_release + 3)) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  longint offered [LANES];
  int     window_open;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      offered[l] = 0;
    end
    window_open = 0;
  end

  task automatic apply_record(input logic [79:0] record);
    logic [3:0]  kind;
    logic [7:0]  operation;
    logic [43:0] argument;
    int          link;
    kind = record[55:52];
    case (kind)
      KIND_LINK: begin
        link = int'(record[47:44]);
        link_valid[link] = 1'b1;
        link_data[link] = record[39:0];
        if (window_open == 1) begin
          offered[link / LINKS_PER_LANE]++;
        end
      end
      KIND_DOWNLINK: begin
        dl_valid = 1'b1;
        dl_data = record[15:0];
      end
      KIND_CONTROL: begin
        operation = record[51:44];
        argument = record[43:0];
        case (operation)
          CTL_RST_N: begin
            rst_n = argument[0];
            if (argument[0] == 1'b0) begin
              reset_fall = cycle;
              reset_rise = 1 << 30;
            end else begin
              reset_rise = cycle;
            end
          end
          CTL_TRST_N: begin
            trst_n = argument[0];
            if (argument[0] == 1'b0 && scan_mode_loaded) begin
              fail("trst_n pulled with SCAN_MODE loaded and clk running");
            end
            if (argument[15:8] != 8'd0 && (!bist_active || cycle - bist_start != int'(argument[15:8]))) begin
              fail($sformatf("vector timing: trst_n falls %0d cycles after the BIST_RUN update, planned %0d",
                             cycle - bist_start, argument[15:8]));
            end
            if (argument[0] == 1'b0) begin
              scan_mode_loaded = 1'b0;
              tap_in_reset = 1'b1;
              if (bist_active) begin
                bist_active = 1'b0;
                bist_release = cycle;
              end
            end
          end
          CTL_UL_READY: begin
            ul_ready = argument[0];
          end
          CTL_TIME_SET: begin
            time_sets_passed++;
          end
          CTL_FIGURE: begin
            if (argument[0] == 1'b0) begin
              window_open = 1;
              figure_start = cycle;
            end else begin
              window_open = 2;
              figure_end = cycle;
            end
          end
          default: begin
          end
        endcase
      end
      default: begin
      end
    endcase
  endtask

  always @(negedge clk) begin
    if (loaded && cycle >= 0) begin
      link_valid = '0;
      dl_valid = 1'b0;
      while (stim_index < stim_count && int'(stimulus[stim_index][79:56]) <= cycle) begin
        apply_record(stimulus[stim_index]);
        stim_index++;
      end
      monitor();
      if (cycle >= end_cycle) begin
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Uplink checks
  // ---------------------------------------------------------------------------
  bit          in_frame;
  int          frame_now;
  bit          header_exact;
  logic [3:0]  frame_overflow;
  logic [63:0] received [1024];
  int          received_count;
  int          hits_left;
  logic [31:0] crc_running;
  bit          held;
  logic [63:0] held_data;
  int          present_since;
  int          accept_history [3];
  longint      drops_reported [LANES];
  bit          drops_saturated [LANES];
  longint      overflow_copies [LANES];
  int          overflow_frames;
  int          error_headers;
  int          restart_headers;
  int          uncorrectable_headers;
  longint      hit_words;
  int          frames_taken;

  initial begin
    in_frame = 1'b0;
    held = 1'b0;
    present_since = 0;
    for (int i = 0; i < 3; i++) begin
      accept_history[i] = -1000;
    end
    for (int l = 0; l < LANES; l++) begin
      drops_reported[l] = 0;
      drops_saturated[l] = 1'b0;
      overflow_copies[l] = 0;
    end
    overflow_frames = 0;
    error_headers = 0;
    restart_headers = 0;
    uncorrectable_headers = 0;
    hit_words = 0;
    frames_taken = 0;
  end

  // Frames of the epoch left behind may stay unsent only where the vectors allow it
  task automatic leave_epoch(input string reason);
    for (int f = next_frame; f < epoch_first[current_epoch + 1]; f++) begin
      if (frame_deadline[f] != 0 && !frame_seen[f]) begin
        fail($sformatf("frame of slice %0d never sent before %s", frame_slice[f], reason));
        break;
      end
    end
    current_epoch++;
    next_frame = epoch_first[current_epoch];
  endtask

  task automatic hard_switch(input string reason);
    if (in_frame) begin
      $display("BENCH note: frame of slice %0d cut by %s", frame_slice[frame_now], reason);
      in_frame = 1'b0;
    end
    for (int e = 0; e < event_count; e++) begin
      if (event_time[e] <= cycle) begin
        event_state[e] = 1;
      end
    end
    if (current_epoch + 1 > epoch_count) begin
      fail("no epoch left for a reset");
    end else begin
      leave_epoch(reason);
    end
  endtask

  // downlink_error: an error decoded well before the header was built must be
  // flagged, one decoded close to it may be flagged here or in the next header
  task automatic check_downlink_error(input logic flag, input int present);
    int  zone_low;
    bit  must;
    bit  may;
    zone_low = accept_history[2] - HEADER_MARGIN;
    must = 1'b0;
    may = 1'b0;
    for (int e = 0; e < event_count; e++) begin
      if (event_state[e] == 0 && event_time[e] <= zone_low) begin
        must = 1'b1;
      end
      if (event_state[e] != 1 && event_time[e] <= present) begin
        may = 1'b1;
      end
    end
    if (must && !flag) begin
      fail("downlink_error missing after a bad packet");
    end
    if (flag && !may) begin
      fail("downlink_error set with no bad packet");
    end
    for (int e = 0; e < event_count; e++) begin
      if (event_state[e] != 1 && event_time[e] <= zone_low) begin
        event_state[e] = 1;
      end else if (flag && event_state[e] != 1 && event_time[e] <= present) begin
        event_state[e] = (event_state[e] == 2) ? 1 : 2;
      end
    end
  endtask

  task automatic take_header(input logic [63:0] word);
    int          frame;
    logic [63:0] expect_word;
    logic [3:0]  allowed;
    int          count;
    frame = -1;
    if (current_epoch < epoch_count && next_frame < epoch_first[current_epoch + 1]
        && word[63:44] == frame_slice[next_frame] && !(word[33] && frame_header_word[next_frame][33] == 1'b0
        && time_sets_passed > time_sets_taken)) begin
      frame = next_frame;
    end else if (time_sets_passed > time_sets_taken && current_epoch + 1 < epoch_count
                 && epoch_kind[current_epoch + 1] == 1 && epoch_first[current_epoch + 1] < epoch_first[current_epoch + 2]
                 && word[33] && word[63:44] == frame_slice[epoch_first[current_epoch + 1]]) begin
      leave_epoch("the time set");
      time_sets_taken++;
      frame = next_frame;
    end
    if (frame < 0) begin
      if (current_epoch < epoch_count && next_frame < epoch_first[current_epoch + 1]) begin
        fail($sformatf("header %016h where the frame of slice %0d was expected", word, frame_slice[next_frame]));
      end else begin
        fail($sformatf("header %016h where no frame was expected", word));
      end
      return;
    end

    expect_word = frame_header_word[frame];
    allowed = frame_flags[frame][3:0];
    frame_overflow = word[31:28];
    if ((frame_overflow & ~allowed) != 4'b0) begin
      fail($sformatf("slice %0d: overflow flags %b where none may be", frame_slice[frame], frame_overflow));
    end
    count = 0;
    for (int l = 0; l < LANES; l++) begin
      if (!frame_overflow[l]) begin
        count += lane_hits[frame][l];
      end else begin
        overflow_copies[l] += longint'(lane_copies[frame][l]);
      end
    end
    if (frame_overflow != 4'b0) begin
      overflow_frames++;
    end
    if (word[43:34] != count[9:0]) begin
      fail($sformatf("slice %0d: hit count %0d, expected %0d", frame_slice[frame], word[43:34], count));
    end
    if (word[33] != expect_word[33]) begin
      fail($sformatf("slice %0d: restart %b, expected %b", frame_slice[frame], word[33], expect_word[33]));
    end
    for (int l = 0; l < LANES; l++) begin
      if (frame_overflow[l] && word[24 + l]) begin
        fail($sformatf("slice %0d: lane %0d uncorrectable in an overflow slice", frame_slice[frame], l));
      end
      if (!frame_overflow[l] && word[24 + l] != expect_word[24 + l]) begin
        fail($sformatf("slice %0d: lane %0d uncorrectable %b, expected %b",
                       frame_slice[frame], l, word[24 + l], expect_word[24 + l]));
      end
      drops_reported[l] += longint'(word[6 * l +: 6]);
      if (word[6 * l +: 6] == 6'd63) begin
        drops_saturated[l] = 1'b1;
      end
    end
    if (!frame_flags[frame][4] && word[23:0] != expect_word[23:0]) begin
      fail($sformatf("slice %0d: drops %06h, expected %06h", frame_slice[frame], word[23:0], expect_word[23:0]));
    end
    check_downlink_error(word[32], present_since);
    error_headers += int'(word[32]);
    restart_headers += int'(word[33]);
    uncorrectable_headers += int'(word[27:24] != 4'b0);

    header_exact = word == expect_word;
    frame_seen[frame] = 1'b1;
    header_cycle[frame] = present_since;
    frame_now = frame;
    next_frame = frame + 1;
    in_frame = 1'b1;
    frames_taken++;
    crc_running = crc_word(CRC_INIT, word);
    hits_left = int'(word[43:34]);
    received_count = 0;
  endtask

  task automatic take_hit(input logic [63:0] word);
    if (received_count < 1024) begin
      received[received_count] = word;
    end
    received_count++;
    hits_left--;
    hit_words++;
    crc_running = crc_word(crc_running, word);
  endtask

  // compare the frame's hits with the model's, lane by lane and in order
  task automatic compare_hits();
    logic [63:0] expect_word;
    int          position;
    int          missing;
    int          extra;
    bit          found;
    bit          in_order;
    position = 0;
    in_order = 1'b1;
    missing = 0;
    for (int l = 0; l < LANES; l++) begin
      if (frame_overflow[l]) begin
        continue;
      end
      for (int i = 0; i < lane_hits[frame_now][l]; i++) begin
        expect_word = expected[lane_start[frame_now][l] + i][63:0];
        if (position >= received_count || received[position] != expect_word) begin
          in_order = 1'b0;
        end
        found = 1'b0;
        for (int j = 0; j < received_count && j < 1024; j++) begin
          if (received[j] == expect_word) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          missing++;
          if (missing <= 3) begin
            fail($sformatf("slice %0d lane %0d: hit %016h missing", frame_slice[frame_now], l, expect_word));
          end
        end
        position++;
      end
    end
    extra = 0;
    for (int j = 0; j < received_count && j < 1024; j++) begin
      found = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        for (int i = 0; i < lane_hits[frame_now][l] && !frame_overflow[l]; i++) begin
          if (received[j] == expected[lane_start[frame_now][l] + i][63:0]) begin
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        extra++;
        if (extra <= 3) begin
          fail($sformatf("slice %0d: hit %016h not expected", frame_slice[frame_now], received[j]));
        end
      end
    end
    if (missing > 0 || extra > 0) begin
      fail($sformatf("slice %0d: %0d hits missing, %0d not expected", frame_slice[frame_now], missing, extra));
    end else if (!in_order || position != received_count) begin
      fail($sformatf("slice %0d: hits out of order", frame_slice[frame_now]));
    end
  endtask

  task automatic take_trailer(input logic [63:0] word);
    compare_hits();
    if (word != {32'b0, crc_running}) begin
      fail($sformatf("slice %0d: trailer %016h, expected %08h", frame_slice[frame_now], word, crc_running));
    end else if (header_exact && word != frame_trailer_word[frame_now]) begin
      fail($sformatf("slice %0d: bench CRC %08h and model CRC %016h differ",
                     frame_slice[frame_now], crc_running, frame_trailer_word[frame_now]));
    end
    in_frame = 1'b0;
  endtask

  task automatic monitor();
    // registers are arbitrary until the reset synchronizer has acted
    if (cycle < RESET_SWITCH_CYCLES) begin
      return;
    end

    // epoch switches at resets and BIST, where a reset during BIST adds none
    if (reset_fall > 0 && cycle == reset_fall + RESET_SWITCH_CYCLES
        && !(bist_active && reset_fall >= bist_start + BIST_SWITCH_CYCLES)) begin
      hard_switch("the reset");
    end
    if (bist_start > 0 && cycle == bist_start + BIST_SWITCH_CYCLES) begin
      hard_switch("BIST");
    end

    // protocol
    if ($isunknown(ul_valid)) begin
      fail("ul_valid unknown");
    end
    if (ul_valid && $isunknown(ul_data)) begin
      fail("ul_data unknown while ul_valid");
    end
    if (uplink_must_idle() && ul_valid) begin
      fail("ul_valid high while the logic behind it is in reset");
    end
    if (held && !uplink_may_break()) begin
      if (!ul_valid) begin
        fail("ul_valid dropped before the word was taken");
      end else if (ul_data != held_data) begin
        fail($sformatf("ul_data changed from %016h to %016h before it was taken", held_data, ul_data));
      end
    end
    if (ul_valid && !held) begin
      present_since = cycle;
    end

    // transfer
    if (ul_valid && ul_ready) begin
      if (trace_uplink) begin
        $display("BENCH uplink cycle %0d: %016h", cycle, ul_data);
      end
      if (!in_frame) begin
        take_header(ul_data);
      end else if (hits_left > 0) begin
        take_hit(ul_data);
      end else begin
        take_trailer(ul_data);
      end
      accept_history[2] = accept_history[1];
      accept_history[1] = accept_history[0];
      accept_history[0] = cycle;
    end
    held = ul_valid && !ul_ready;
    held_data = ul_data;

    // deadlines
    if (current_epoch < epoch_count && next_frame < epoch_first[current_epoch + 1]) begin
      if (frame_deadline[next_frame] != 0 && cycle > frame_deadline[next_frame]) begin
        fail($sformatf("frame of slice %0d overdue (deadline cycle %0d)",
                       frame_slice[next_frame], frame_deadline[next_frame]));
        frame_deadline[next_frame] = 0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  function automatic int seen_frame(input logic [19:0] slice);
    for (int f = 0; f < frame_count; f++) begin
      if (frame_seen[f] && frame_slice[f] == slice) begin
        return f;
      end
    end
    return -1;
  endfunction

  // Twin slices have the same hits in the same cycles of a repeating time
  // base, so their headers must be exactly a time-base period apart.
  task automatic check_twins();
    int first;
    int second;
    for (int t = 0; t < twin_count; t++) begin
      first = seen_frame(twin_slice[t]);
      second = seen_frame(twin_slice[t] + 20'(twin_gap[t]));
      if (first < 0 || second < 0) begin
        fail($sformatf("twin slices %0d and %0d: a frame was not seen", twin_slice[t], twin_slice[t] + twin_gap[t]));
      end else if (header_cycle[second] - header_cycle[first] != twin_cycles[t]) begin
        fail($sformatf("twin slices %0d and %0d: headers at cycles %0d and %0d, expected %0d apart",
                       twin_slice[t], twin_slice[t] + twin_gap[t], header_cycle[first], header_cycle[second],
                       twin_cycles[t]));
      end
    end
  endtask

  task automatic finish_run();
    longint lost;
    longint accepted;
    longint lowest;
    lost = 0;
    for (int f = next_frame; f < frame_count; f++) begin
      if (frame_deadline[f] != 0 && !frame_seen[f] && frame_epoch[f] >= current_epoch) begin
        fail($sformatf("frame of slice %0d never sent", frame_slice[f]));
        for (int l = 0; l < LANES; l++) begin
          lost += longint'(lane_hits[f][l]);
        end
      end
    end
    if (current_epoch != epoch_count - 1) begin
      fail($sformatf("run ended in epoch %0d of %0d", current_epoch, epoch_count));
    end
    if (tap_done != tap_count) begin
      fail($sformatf("%0d of %0d TAP actions done", tap_done, tap_count));
    end
    check_twins();
    if (expect_overflow && overflow_frames == 0) begin
      fail("no slice overflowed");
    end
    if (totals_mode) begin
      for (int l = 0; l < LANES; l++) begin
        if (drops_saturated[l] ? drops_reported[l] > total_drops[l] + overflow_copies[l]
                               : drops_reported[l] != total_drops[l] + overflow_copies[l]) begin
          fail($sformatf("lane %0d: %0d drops reported, %0d counted and %0d in overflow slices",
                         l, drops_reported[l], total_drops[l], overflow_copies[l]));
        end
      end
    end
    $display("BENCH run %s: %0d frames, %0d hit words, drops %0d %0d %0d %0d", test_name, frames_taken, hit_words,
             drops_reported[0], drops_reported[1], drops_reported[2], drops_reported[3]);
    $display("BENCH run %s: headers with overflow %0d, uncorrectable %0d, restart %0d, downlink_error %0d",
             test_name, overflow_frames, uncorrectable_headers, restart_headers, error_headers);
    if (figure_start >= 0 && figure_end > figure_start) begin
      lowest = -1;
      for (int l = 0; l < LANES; l++) begin
        accepted = (offered[l] - drops_reported[l]) * 1000 / (longint'(figure_end) - longint'(figure_start));
        if (lowest < 0 || accepted < lowest) begin
          lowest = accepted;
        end
        lost += drops_reported[l];
      end
      $display("FIGURE lane_hits_per_kcycle %0d", lowest);
      $display("FIGURE lost_hits %0d", lost);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------
  int capture_cycle;
  bit capture_next;

  initial begin
    capture_cycle = 0;
    capture_next = 1'b0;
  end

  // one tck period from a falling edge to the next
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (capture_next) begin
      capture_cycle = cycle;
      capture_next = 1'b0;
    end
    @(negedge tck);
  endtask

  task automatic tap_idle();
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    tap_in_reset = 1'b0;
  endtask

  task automatic tap_reset();
    logic unused;
    if (scan_mode_loaded) begin
      clock_stopped = 1'b1;
      wait (!clk);
    end
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    scan_mode_loaded = 1'b0;
    tap_idle();
    clock_stopped = 1'b0;
    if (bist_active) begin
      bist_active = 1'b0;
      bist_release = cycle;
    end
  endtask

  // shift one bit; a pause goes through Exit1, Pause and Exit2 back to Shift
  task automatic tap_shift(input bit last, input bit pause, input logic tdi_value, output logic tdo_value);
    logic unused;
    tap_step(last || pause, tdi_value, tdo_value);
    if (pause && !last) begin
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // SCAN_MODE drives the clock gates' test enable without a synchronizer, so
  // clk is stopped while it is loaded and while it is left.
  task automatic tap_load_ir(input logic [3:0] code, input int pause_at = -1);
    logic       unused;
    logic [3:0] captured;
    if (code == IR_SCAN_MODE || scan_mode_loaded) begin
      clock_stopped = 1'b1;
      wait (!clk);
    end
    if (tap_in_reset) begin
      tap_idle();
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < IR_W; i++) begin
      tap_shift(i == IR_W - 1, i == pause_at, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);

    // the instruction takes effect on this falling edge, in Update-IR
    if (code == IR_BIST_RUN) begin
      bist_active = 1'b1;
      bist_start = cycle;
    end else if (bist_active) begin
      bist_active = 1'b0;
      bist_release = cycle;
    end
    scan_mode_loaded = code == IR_SCAN_MODE;
    tap_step(1'b0, 1'b0, unused);
    clock_stopped = 1'b0;
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("IR capture %b, the standard requires 01 in its low bits", captured));
    end
  endtask

  task automatic tap_scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                             input int pause_at = -1);
    logic unused;
    if (tap_in_reset) begin
      tap_idle();
    end
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // the register captures on the rising edge that leaves Capture-DR
    capture_next = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_shift(i == length - 1, i == pause_at, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // hand-off sequence: read the device identification
  task automatic tap_check_idcode(input int pause_at = -1);
    logic [63:0] value;
    tap_scan_dr(32, 64'h0, value, pause_at);
    if (value[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE %08h, expected %08h", value[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic tap_check_bypass(input logic [3:0] code);
    logic [63:0] value;
    logic [7:0]  pattern;
    pattern = 8'b1011_0010;
    tap_load_ir(code);
    tap_scan_dr(8, {56'b0, pattern}, value);
    if (value[7:0] != {pattern[6:0], 1'b0}) begin
      fail($sformatf("BYPASS returned %b for %b", value[7:0], pattern));
    end
  endtask

  // hand-off sequence: start memory BIST (run for at least 6,000 clk cycles)
  task automatic tap_start_bist();
    tap_load_ir(IR_BIST_RUN);
  endtask

  // hand-off sequence: end BIST and read {done, pass, fail[17:0]}
  task automatic tap_read_bist_status(output logic [BIST_STATUS_W-1:0] status);
    logic [63:0] value;
    tap_load_ir(IR_BIST_STATUS);
    tap_scan_dr(BIST_STATUS_W, 64'h0, value);
    status = value[BIST_STATUS_W-1:0];
  endtask

  // hand-off sequence: scan entry with clk stopped, after which scan_en and clk
  // are driven by the tester
  task automatic tap_enter_scan();
    tap_load_ir(IR_SCAN_MODE);
  endtask

  // Bits shifted in at TDI leave at TDO once the whole register has passed.
  task automatic tap_check_through(input logic [3:0] code, input logic [BIST_STATUS_W-1:0] status);
    logic [63:0] pattern;
    logic [63:0] value;
    logic [31:0] expect_value;
    int          length;
    pattern = 64'h9E37_79B9_C2B2_AE35;
    if (code == IR_IDCODE) begin
      length = 32;
      expect_value = IDCODE_VALUE;
    end else begin
      length = BIST_STATUS_W;
      expect_value = 32'(status);
    end
    tap_load_ir(code);
    tap_scan_dr(length + 32, pattern, value);
    for (int i = 0; i < length + 32; i++) begin
      if (value[i] != (i < length ? expect_value[i] : pattern[i - length])) begin
        fail($sformatf("instruction %b: bit %0d of a %0d-bit scan is %b, expected %08h then TDI %08h",
                       code, i, length + 32, value[i], expect_value, pattern[31:0]));
        break;
      end
    end
  endtask

  // A capture that races the rst_n clearing of the status may see the status
  // of the run or zeros, never a mixture of the two.
  task automatic tap_status_race(input int gap, input logic [BIST_STATUS_W-1:0] run_status);
    logic [63:0] value;
    tap_scan_dr(BIST_STATUS_W, 64'h0, value);
    if (capture_cycle - reset_fall != gap) begin
      fail($sformatf("vector timing: BIST_STATUS captured %0d cycles after rst_n fell, planned %0d",
                     capture_cycle - reset_fall, gap));
    end else if (value[BIST_STATUS_W-1:0] != run_status && value[BIST_STATUS_W-1:0] != '0) begin
      fail($sformatf("BIST status %05h captured %0d cycles after rst_n fell, expected %05h or 00000",
                     value[BIST_STATUS_W-1:0], gap, run_status));
    end else begin
      $display("BENCH note: BIST status %05h captured %0d cycles after rst_n fell", value[BIST_STATUS_W-1:0], gap);
    end
  endtask

  task automatic tap_action(input logic [43:0] argument);
    logic [BIST_STATUS_W-1:0] status;
    case (argument[3:0])
      TAP_RESET: begin
        tap_reset();
      end
      TAP_IR: begin
        if (argument[7:4] == IR_BIST_RUN) begin
          tap_start_bist();
        end else if (argument[7:4] == IR_SCAN_MODE) begin
          tap_enter_scan();
        end else begin
          tap_load_ir(argument[7:4]);
        end
      end
      TAP_IDCODE: begin
        tap_check_idcode();
      end
      TAP_BYPASS: begin
        tap_check_bypass(argument[7:4] == 4'h0 ? IR_BYPASS : argument[7:4]);
      end
      TAP_PAUSE: begin
        tap_load_ir(IR_IDCODE, 1);
        tap_check_idcode(13);
      end
      TAP_THROUGH: begin
        tap_check_through(argument[7:4], argument[8 +: BIST_STATUS_W]);
      end
      TAP_RACE: begin
        tap_status_race(int'(argument[35:28]), argument[8 +: BIST_STATUS_W]);
      end
      TAP_STATUS: begin
        tap_read_bist_status(status);
        if (status != argument[8 +: BIST_STATUS_W]) begin
          fail($sformatf("BIST status done %b pass %b fail %05h, expected done %b pass %b fail %05h",
                         status[19], status[18], status[17:0], argument[27], argument[26], argument[25:8]));
        end
      end
      default: begin
        fail("unknown TAP action in the stimulus");
      end
    endcase
  endtask

  // The vectors place BIST starts and ends from these stamps, so an action
  // that starts late because the one before it overran is a vector fault.
  initial begin
    wait (loaded);
    for (int i = 0; i < tap_count; i++) begin
      if (cycle > tap_cycle[i] + 1) begin
        fail($sformatf("TAP action stamped %0d starts late, the one before it overran", tap_cycle[i]));
      end
      wait (cycle > tap_cycle[i]);
      @(negedge tck);
      tap_action(tap_argument[i]);
      tap_done++;
    end
  end

endmodule
