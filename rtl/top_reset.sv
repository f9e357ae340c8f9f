// =============================================================================
// top_reset.sv    Reset synchronizer and reset distribution
// =============================================================================

module top_reset
  import roi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_hold,
  output logic             rst,
  output logic             rst_func,
  output logic             lane_settle,
  output logic [LANES-1:0] lane_rst
);

  logic rst_n_sync;

  // rst_n synchronizer
  sync_bit #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // top resets
  always_ff @(posedge clk) begin
    rst      <= !rst_n_sync;
    rst_func <= !rst_n_sync || bist_hold;
  end

  // lane resets, one register per lane
  always_ff @(posedge clk) begin
    lane_rst <= {LANES{rst}};
  end

  // lane settling
  // A lane's functional reset follows rst_func two cycles late, and until it
  // acts the lane can still launch a transfer on a ready given before the
  // top's reset or BIST hold. The top ignores the lanes for two cycles after
  // its own reset or hold ends.
  logic [1:0] func_history;

  always_ff @(posedge clk) begin
    func_history <= {func_history[0], rst_func};
  end

  assign lane_settle = |func_history;

endmodule
