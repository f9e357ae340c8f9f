// =============================================================================
// reset_x_top_tb.sv    Top control outputs known after reset
// =============================================================================

`timescale 1ns/1ps

module reset_x_top_tb;

  localparam real TCK_PERIOD = 50.0;

  wire         clk;
  wire         reset;
  wire         rst_n;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  wire         tdo;
  wire         ul_valid;
  wire  [63:0] ul_data;
  wire  [35:0] scan_out;

  roi_top_idle dut (.*, .scan_en (1'b0), .scan_in (36'd0));

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // ul_data is data qualified by ul_valid, and scan_out carries chain data,
  // so they are reported but not judged.
  wire judging;
  wire done;
  int  cycle;
  int  errors;
  int  checked;
  int  data_unknown;

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD / 2) tck = ~tck;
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
  reset_x_sequence #(.SETTLE (6)) u_sequence (.*);

  assign rst_n = !reset;

  initial begin
    errors       = 0;
    checked      = 0;
    data_unknown = 0;
    trst_n       = 1'b0;
    tms          = 1'b1;
    tdi          = 1'b0;
    wait (judging);
    trst_n = 1'b1;
    wait (done);
    $display("checked %0d cycles of ul_valid and tdo, ul_data unknown in %0d of them", checked, data_unknown);
    if (errors == 0 && checked > 0) begin
      $display("NETSIM PASS");
    end else begin
      $display("NETSIM FAIL %0d unknown control values", errors);
    end
    $finish;
  end

endmodule
