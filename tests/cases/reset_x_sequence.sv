// =============================================================================
// reset_x_sequence.sv    Clock, watchdog and reset timing of reset benches
// =============================================================================

`timescale 1ns/1ps

module reset_x_sequence #(
  parameter real CLK_PERIOD  = 8.695,
  parameter int  RESET_HOLD  = 16,
  parameter int  SETTLE      = 4,
  parameter int  AFTER_RESET = 200
) (
  output logic clk,
  output logic reset,
  output logic judging,
  output logic done,
  output int   cycle
);

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(100_000);
    $display("NETSIM FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // Reset is held for RESET_HOLD cycles, and judging starts SETTLE cycles in
  // and runs through the release for AFTER_RESET cycles.
  initial begin
    cycle   = 0;
    judging = 1'b0;
    done    = 1'b0;
    reset   = 1'b1;
    for (int i = 0; i < RESET_HOLD; i++) begin
      @(negedge clk);
      cycle = cycle + 1;
      if (i == SETTLE) begin
        judging = 1'b1;
      end
    end
    reset = 1'b0;
    for (int i = 0; i < AFTER_RESET; i++) begin
      @(negedge clk);
      cycle = cycle + 1;
    end
    judging = 1'b0;
    done    = 1'b1;
  end

endmodule
