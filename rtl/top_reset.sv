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

endmodule
