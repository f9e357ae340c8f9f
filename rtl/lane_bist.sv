// =============================================================================
// lane_bist.sv    March C- engine and fail flags for the banks
// =============================================================================

module lane_bist
  import roi_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic                     run,

  // bank BIST ports
  output logic                     bist_en,
  output logic                     bist_men,
  output logic                     bist_wen,
  output logic                     bist_ren,
  output logic [BANK_ADDR_W-1:0]   bist_addr,
  output logic                     bist_data_one,
  input  logic [BANKS*STORE_W-1:0] rd_data,

  // status
  output logic                     bist_done,
  output logic [BANKS-1:0]         bist_fail
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // The clock also runs in reset, for the synchronous reset, and while done is
  // high, so that done can fall after run.
  logic engine_clk;
  logic engine_busy;
  logic engine_done;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst || run || engine_busy || engine_done),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------
  logic check;
  logic check_one;

  march_cminus #(
    .ADDR_W       (BANK_ADDR_W),
    .READ_LATENCY (2)
  ) u_march (
    .clk          (engine_clk),
    .rst          (rst),
    .run          (run),
    .bist_en      (bist_en),
    .mem_en       (bist_men),
    .mem_write    (bist_wen),
    .mem_read     (bist_ren),
    .mem_addr     (bist_addr),
    .mem_data_one (bist_data_one),
    .check        (check),
    .check_one    (check_one),
    .busy         (engine_busy),
    .done         (engine_done)
  );

  // ---------------------------------------------------------------------------
  // Fail flags
  // ---------------------------------------------------------------------------
  logic start;

  assign start = run && !engine_busy && !engine_done;

  always_ff @(posedge engine_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst || start) begin
        bist_fail[b] <= 1'b0;
      end else if (check && (rd_data[b*STORE_W +: STORE_W] != {STORE_W{check_one}})) begin
        bist_fail[b] <= 1'b1;
      end
    end
  end

  assign bist_done = engine_done;

endmodule
