// =============================================================================
// reset_x_top_tb.sv    Top control outputs known after reset
// =============================================================================

`timescale 1ns/1ps

module reset_x_top_tb;

  localparam real CLK_PERIOD  = 8.695;
  localparam real TCK_PERIOD  = 50.0;
  localparam int  RESET_HOLD  = 16;
  localparam int  SETTLE      = 6;
  localparam int  AFTER_RESET = 200;

  logic        clk;
  logic        rst_n;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  wire         tdo;
  wire         ul_valid;
  wire  [63:0] ul_data;
  wire  [35:0] scan_out;

  roi_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .link0_valid  (1'b0),
    .link0_data   (40'd0),
    .link1_valid  (1'b0),
    .link1_data   (40'd0),
    .link2_valid  (1'b0),
    .link2_data   (40'd0),
    .link3_valid  (1'b0),
    .link3_data   (40'd0),
    .link4_valid  (1'b0),
    .link4_data   (40'd0),
    .link5_valid  (1'b0),
    .link5_data   (40'd0),
    .link6_valid  (1'b0),
    .link6_data   (40'd0),
    .link7_valid  (1'b0),
    .link7_data   (40'd0),
    .link8_valid  (1'b0),
    .link8_data   (40'd0),
    .link9_valid  (1'b0),
    .link9_data   (40'd0),
    .link10_valid (1'b0),
    .link10_data  (40'd0),
    .link11_valid (1'b0),
    .link11_data  (40'd0),
    .link12_valid (1'b0),
    .link12_data  (40'd0),
    .link13_valid (1'b0),
    .link13_data  (40'd0),
    .link14_valid (1'b0),
    .link14_data  (40'd0),
    .link15_valid (1'b0),
    .link15_data  (40'd0),
    .dl_valid     (1'b0),
    .dl_data      (16'd0),
    .ul_valid     (ul_valid),
    .ul_data      (ul_data),
    .ul_ready     (1'b1),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .scan_en      (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // ul_data is data qualified by ul_valid, and scan_out carries chain data,
  // so they are reported but not judged.
  int cycle;
  int errors;
  int checked;
  int data_unknown;
  bit judging;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  initial begin
    #(100_000);
    $display("NETSIM FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // outputs are read just before each rising edge
  always @(posedge clk) begin
    if (judging) begin
      checked = checked + 1;
      if (ul_valid !== 1'b0 && ul_valid !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 20) begin
          $display("NETSIM FAIL ul_valid is %b at cycle %0d", ul_valid, cycle);
        end
      end
      if ($isunknown(ul_data)) begin
        data_unknown = data_unknown + 1;
      end
    end
  end

  // tdo is reset by trst_n alone, so it is judged from the first TAP reset
  always @(posedge tck) begin
    if (judging && tdo !== 1'b0 && tdo !== 1'b1) begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("NETSIM FAIL tdo is %b at cycle %0d", tdo, cycle);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------
  // rst_n is held low for 16 cycles with trst_n pulsed low, as after
  // power-up. The top is in reset from the third edge after rst_n is sampled
  // low, so judging starts a few cycles later and runs through the release.
  initial begin
    cycle        = 0;
    errors       = 0;
    checked      = 0;
    data_unknown = 0;
    judging      = 1'b0;
    rst_n        = 1'b0;
    trst_n       = 1'b0;
    tms          = 1'b1;
    tdi          = 1'b0;
    for (int i = 0; i < RESET_HOLD; i++) begin
      @(negedge clk);
      cycle = cycle + 1;
      if (i == SETTLE) begin
        judging = 1'b1;
        trst_n  = 1'b1;
      end
    end
    rst_n = 1'b1;
    for (int i = 0; i < AFTER_RESET; i++) begin
      @(negedge clk);
      cycle = cycle + 1;
    end
    judging = 1'b0;
    $display("checked %0d cycles of ul_valid and tdo, ul_data unknown in %0d of them", checked, data_unknown);
    if (errors == 0 && checked > 0) begin
      $display("NETSIM PASS");
    end else begin
      $display("NETSIM FAIL %0d unknown control values", errors);
    end
    $finish;
  end

endmodule
