// =============================================================================
// reset_x_lane_tb.sv    Lane control outputs known after reset
// =============================================================================

`timescale 1ns/1ps

module reset_x_lane_tb;

  localparam real CLK_PERIOD  = 8.695;
  localparam int  RESET_HOLD  = 16;
  localparam int  SETTLE      = 4;
  localparam int  AFTER_RESET = 200;

  logic         clk;
  logic         rst;
  logic [3:0]   link_valid;
  logic [159:0] link_data;
  logic         out_ready;
  logic         bist_run;
  wire          tbl_applied;
  wire          out_valid;
  wire          out_hit;
  wire          out_end;
  wire  [63:0]  out_data;
  wire  [7:0]   out_end_info;
  wire          bist_done;
  wire  [3:0]   bist_fail;
  wire  [7:0]   scan_out;

  roi_lane dut (
    .clk              (clk),
    .rst              (rst),
    .lane_id          (2'd1),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .tb_tick          (27'd0),
    .tb_slice         (20'd0),
    .tb_offset        (6'd0),
    .tb_set           (1'b0),
    .tbl_write        (1'b0),
    .tbl_lane         (2'd0),
    .tbl_window       (4'd0),
    .tbl_data         (83'd0),
    .tbl_commit       (1'b0),
    .tbl_commit_slice (20'd0),
    .tbl_applied      (tbl_applied),
    .cfg_link_enable  (4'hF),
    .cfg_roi_bypass   (1'b0),
    .out_valid        (out_valid),
    .out_hit          (out_hit),
    .out_end          (out_end),
    .out_data         (out_data),
    .out_end_info     (out_end_info),
    .out_ready        (out_ready),
    .bist_run         (bist_run),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // out_data and out_end_info are data qualified by out_hit and out_end, and
  // scan_out carries chain data, so they are reported but not judged.
  wire [8:0] control = {tbl_applied, out_valid, out_hit, out_end, bist_done, bist_fail};
  string     control_names [9] = '{"tbl_applied", "out_valid", "out_hit", "out_end", "bist_done",
                                   "bist_fail[3]", "bist_fail[2]", "bist_fail[1]", "bist_fail[0]"};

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
    #(100_000);
    $display("NETSIM FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // outputs are read just before each rising edge
  always @(posedge clk) begin
    if (judging) begin
      checked = checked + 1;
      for (int i = 0; i < 9; i++) begin
        if (control[8 - i] !== 1'b0 && control[8 - i] !== 1'b1) begin
          errors = errors + 1;
          if (errors <= 20) begin
            $display("NETSIM FAIL %s is %b at cycle %0d", control_names[i], control[8 - i], cycle);
          end
        end
      end
      if ($isunknown({out_data, out_end_info})) begin
        data_unknown = data_unknown + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------
  // rst is the top's registered reset, so it is driven as a synchronous level.
  // The lane's own reset register takes one cycle, after which every control
  // output must be known, in reset and for the cycles that follow.
  initial begin
    cycle        = 0;
    errors       = 0;
    checked      = 0;
    data_unknown = 0;
    judging      = 1'b0;
    rst          = 1'b1;
    link_valid   = '0;
    link_data    = '0;
    out_ready    = 1'b1;
    bist_run     = 1'b0;
    for (int i = 0; i < RESET_HOLD; i++) begin
      @(negedge clk);
      cycle = cycle + 1;
      if (i == SETTLE) begin
        judging = 1'b1;
      end
    end
    rst = 1'b0;
    for (int i = 0; i < AFTER_RESET; i++) begin
      @(negedge clk);
      cycle = cycle + 1;
    end
    judging = 1'b0;
    $display("checked %0d cycles of %0d control outputs, data outputs unknown in %0d of them",
             checked, 9, data_unknown);
    if (errors == 0 && checked > 0) begin
      $display("NETSIM PASS");
    end else begin
      $display("NETSIM FAIL %0d unknown control values", errors);
    end
    $finish;
  end

endmodule
