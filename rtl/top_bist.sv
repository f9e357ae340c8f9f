// =============================================================================
// top_bist.sv    BIST start, frame buffer engine and results
// =============================================================================

module top_bist
  import roi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,

  // BIST_RUN level from the TAP
  input  logic                         bist_request,
  output logic                         bist_hold,

  // lane engines
  output logic [LANES-1:0]             lane_bist_run,
  input  logic [LANES-1:0]             lane_bist_done,
  input  logic [LANES-1:0][BANKS-1:0]  lane_bist_fail,

  // frame buffer engine
  output logic                         fb_bist_en,
  output logic                         fb_mem_en,
  output logic                         fb_write,
  output logic                         fb_read,
  output logic [8:0]                   fb_address,
  output logic                         fb_data_one,
  input  logic [WORD_W-1:0]            fb_read_data,

  // results to the TAP
  output logic                         status_done,
  output logic                         status_pass,
  output logic [MACROS-1:0]            status_fail
);

  localparam int HALF_W      = WORD_W / 2;
  localparam int LANE_MACROS = LANES * BANKS;

  logic                   request_sync;
  logic                   run;
  logic                   run_started;
  logic [LANES-1:0]       lane_done;
  logic [LANE_MACROS-1:0] lane_fail;
  logic                   fb_done;
  logic                   fb_busy;
  logic                   fb_check;
  logic                   fb_check_one;
  logic                   engine_enable;
  logic                   engine_clk;
  logic [1:0]             fb_fail;
  logic                   all_done;

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  sync_bit #(
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (request_sync)
  );

  // functional logic is held from the cycle before the engines see the run
  assign bist_hold = request_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      run           <= 1'b0;
      run_started   <= 1'b0;
      lane_bist_run <= '0;
    end else begin
      run           <= request_sync;
      run_started   <= run;
      lane_bist_run <= {LANES{run}};
    end
  end

  // ---------------------------------------------------------------------------
  // Frame buffer engine
  // ---------------------------------------------------------------------------
  // The engine's reset and its done both need clock edges, so the gate also
  // opens for rst and done.
  assign engine_enable = rst || run || fb_busy || fb_done;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  march_cminus #(
    .ADDR_W       (9),
    .READ_LATENCY (2)
  ) u_engine (
    .clk          (engine_clk),
    .rst          (rst),
    .run          (run),
    .bist_en      (fb_bist_en),
    .mem_en       (fb_mem_en),
    .mem_write    (fb_write),
    .mem_read     (fb_read),
    .mem_addr     (fb_address),
    .mem_data_one (fb_data_one),
    .check        (fb_check),
    .check_one    (fb_check_one),
    .busy         (fb_busy),
    .done         (fb_done)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  logic [1:0] fb_mismatch;

  assign fb_mismatch[0] = fb_check && (fb_read_data[HALF_W-1:0] != {HALF_W{fb_check_one}});
  assign fb_mismatch[1] = fb_check && (fb_read_data[WORD_W-1:HALF_W] != {HALF_W{fb_check_one}});
  assign all_done       = (&lane_done) && fb_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_done <= '0;
      lane_fail <= '0;
    end else begin
      lane_done <= lane_bist_done;
      lane_fail <= lane_bist_fail;
    end
  end

  // Results stay after the run ends and clear when the next one starts. The
  // TAP sees done up to two tck edges after it falls and captures pass and
  // fail with it, so rst clears done alone. A new run clears all three, since
  // BIST_STATUS needs another instruction scan before its next capture.
  always_ff @(posedge clk) begin
    if (rst) begin
      fb_fail     <= '0;
      status_done <= 1'b0;
    end else if (run && !run_started) begin
      fb_fail     <= '0;
      status_done <= 1'b0;
    end else if (run) begin
      fb_fail <= fb_fail | fb_mismatch;

      // The lanes clear their flags a few cycles after the run starts, so
      // their flags are taken only once every engine is done.
      if (!status_done && all_done) begin
        status_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run && !run_started && !rst) begin
      status_pass <= 1'b0;
      status_fail <= '0;
    end else if (run && !rst && !status_done && all_done) begin
      status_fail <= {fb_fail, lane_fail};
      status_pass <= ({fb_fail, lane_fail} == '0);
    end
  end

endmodule
