// =============================================================================
// bist_tap_tb.sv    TAP hand-off patterns applied to the top
// =============================================================================

`timescale 1ns/1ps

module bist_tap_tb;

  localparam real CLK_PERIOD   = 8.695;
  localparam real TCK_PERIOD   = 50.0;
  localparam real INPUT_NS     = 5.0;
  localparam real STROBE_NS    = 20.0;
  localparam int  RESET_CYCLES = 20;

  logic        clk;
  logic        rst_n;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  logic        scan_en;
  logic [35:0] scan_in;
  wire         tdo;
  wire         ul_valid;
  wire  [63:0] ul_data;
  wire  [35:0] scan_out;

  roi_top_idle dut (.*);

  // ---------------------------------------------------------------------------
  // Clock, reset and watchdog
  // ---------------------------------------------------------------------------
  int cycle;

  // clk stops low in the pattern that +clk_stop names
  logic clk_stopped;

  initial begin
    clk         = 1'b0;
    clk_stopped = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      if (clk || !clk_stopped) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  initial begin
    rst_n   = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
  end

  initial begin
    #(2_000_000);
    $display("NETSIM FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  int errors;

  task fail(input string message);
    errors = errors + 1;
    $display("NETSIM FAIL %s", message);
  endtask

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  // One line a tck period, as the patterns' waveform table gives it: tck
  // falls at the period's start and rises at its middle, the inputs change
  // 5 ns in and tdo is strobed 5 ns before the rising edge. A line holds the
  // pattern's index, then trst_n, tms, tdi and the expected tdo (L, H or X).
  string          path;
  int             file;
  int             stop_pattern;
  int             stop_cycle;
  int             pattern;
  int             current;
  int             periods;
  logic [4*8-1:0] word;
  string          strobed;

  initial begin
    errors  = 0;
    periods = 0;
    current = -1;
    strobed = "";
    tck     = 1'b0;
    trst_n  = 1'b0;
    tms     = 1'b1;
    tdi     = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("NETSIM FAIL no +vectors file");
      $finish;
    end
    if (!$value$plusargs("clk_stop=%d", stop_pattern)) begin
      $display("NETSIM FAIL no +clk_stop pattern");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("NETSIM FAIL can't open %s", path);
      $finish;
    end

    while ($fscanf(file, "%d %s\n", pattern, word) == 2) begin
      if (pattern != current) begin
        if (current >= 0) begin
          $display("TDO %0d %s", current, strobed);
        end
        if (clk_stopped && cycle != stop_cycle) begin
          fail($sformatf("pattern %0d: %0d clk cycles with clk stopped", current, cycle - stop_cycle));
        end
        current = pattern;
        strobed = "";
        clk_stopped = pattern == stop_pattern;
        if (clk_stopped) begin
          #(2 * CLK_PERIOD);
          stop_cycle = cycle;
        end
      end
      tck = 1'b0;
      #(INPUT_NS);
      trst_n = word[31:24] == "1";
      tms    = word[23:16] == "1";
      tdi    = word[15:8] == "1";
      #(STROBE_NS - INPUT_NS);
      if (word[7:0] == "H" || word[7:0] == "L") begin
        strobed = {strobed, tdo === 1'b1 ? "1" : tdo === 1'b0 ? "0" : "x"};
        if (tdo !== (word[7:0] == "H")) begin
          fail($sformatf("pattern %0d, period %0d: tdo %b, %s expected, at clk cycle %0d", pattern, periods, tdo,
                         word[7:0], cycle));
        end
      end
      #(TCK_PERIOD / 2 - STROBE_NS);
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      periods = periods + 1;
    end
    $fclose(file);
    if (current >= 0) begin
      $display("TDO %0d %s", current, strobed);
    end
    if (clk_stopped && cycle != stop_cycle) begin
      fail($sformatf("pattern %0d: %0d clk cycles with clk stopped", current, cycle - stop_cycle));
    end
    $display("VECTORS %0d tck periods to clk cycle %0d", periods, cycle);
    if (periods == 0) begin
      fail($sformatf("no vector read from %s", path));
    end

    if (errors == 0) begin
      $display("NETSIM PASS");
    end
    $finish;
  end

endmodule
