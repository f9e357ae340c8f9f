// =============================================================================
// bist_tap_tb.sv    All-bank memory BIST through the TAP
// =============================================================================

`timescale 1ns/1ps

module bist_tap_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real TCK_PERIOD = 50.0;
  localparam int  BIST_WAIT  = 5200;

  localparam logic [3:0]  IR_BIST_RUN    = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE         = 32'h152A1001;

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
  // Clocks and watchdog
  // ---------------------------------------------------------------------------
  int cycle;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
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
  // TAP sequences
  // ---------------------------------------------------------------------------
  // TMS and TDI change after a falling edge, TDO is read at the rising edge
  task tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  `include "tap_load_ir.svh"

  task scan_dr(input int length, output logic [31:0] captured);
    logic unused;
    captured = 'x;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0, captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic [31:0] idcode;
  logic [31:0] status;
  logic [17:0] expect_fail;
  logic        unused;
  int          start_cycle;

  initial begin
    errors = 0;
    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      expect_fail = '0;
    end
    rst_n    = 1'b0;
    trst_n   = 1'b0;
    tms      = 1'b1;
    tdi      = 1'b0;
    scan_en  = 1'b0;
    scan_in  = '0;

    // both resets, TAP to Run-Test/Idle
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge tck);
    tap_step(1'b0, 1'b0, unused);

    // IDCODE check
    scan_dr(32, idcode);
    $display("IDCODE %h", idcode);
    if (idcode !== IDCODE) begin
      fail($sformatf("IDCODE %h, %h expected", idcode, IDCODE));
    end

    // BIST start, wait, status
    load_ir(IR_BIST_RUN);
    start_cycle = cycle;
    $display("BIST start at clk cycle %0d", start_cycle);
    while (cycle < start_cycle + BIST_WAIT) begin
      @(negedge tck);
    end
    load_ir(IR_BIST_STATUS);
    scan_dr(20, status);
    $display("BIST status done=%b pass=%b fail=%05h at clk cycle %0d", status[19], status[18], status[17:0],
             cycle);
    if ($isunknown(status[19:0])) begin
      fail("BIST status holds unknown bits");
    end
    if (status[19] !== 1'b1) begin
      fail("BIST not done");
    end
    if (status[18] !== (expect_fail == '0)) begin
      fail($sformatf("BIST pass %b, %b expected", status[18], expect_fail == '0));
    end
    if (status[17:0] !== expect_fail) begin
      fail($sformatf("failing-macro map %05h, %05h expected", status[17:0], expect_fail));
    end

    if (errors == 0) begin
      $display("NETSIM PASS");
    end
    $finish;
  end

endmodule
