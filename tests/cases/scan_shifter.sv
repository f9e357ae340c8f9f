// =============================================================================
// scan_shifter.sv    Scan pattern driver and chain output log
// =============================================================================

`timescale 1ns/1ps

module scan_shifter #(
  parameter int  CHAINS     = 8,
  parameter int  MAX_CYCLES = 8192,
  parameter real PERIOD     = 40.0
) (
  input  logic              start,
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // scan_in and scan_en change in the low phase, and scan_out is read late in
  // the low phase, while the chain's last lockup latch is open. With
  // +capture=N, edge N is a capture edge with scan_en low, and every other
  // edge shifts.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  int                cycles;
  int                capture;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles > MAX_CYCLES) begin
      $display("NETSIM FAIL needs +pattern=FILE and +cycles=N up to %0d", MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("capture=%d", capture)) begin
      capture = -1;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    clk     = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wait (start);

    for (int k = 0; k < cycles; k++) begin
      scan_in = pattern[k];
      scan_en = k != capture;
      if (k == capture) begin
        $display("CAPTURE %0d", k);
      end
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 8);
      $display("S %0d %b", k, scan_out);
      #(PERIOD / 8);
    end
    $display("NETSIM DONE");
    $finish;
  end

endmodule
