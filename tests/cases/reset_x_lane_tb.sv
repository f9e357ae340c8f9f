// =============================================================================
// reset_x_lane_tb.sv    Lane control outputs known after reset
// =============================================================================

`timescale 1ns/1ps

module reset_x_lane_tb;

  wire          clk;
  wire          rst;
  wire          tbl_applied;
  wire          out_valid;
  wire          out_hit;
  wire          out_end;
  wire  [63:0]  out_data;
  wire  [7:0]   out_end_info;
  wire          bist_done;
  wire  [3:0]   bist_fail;
  wire  [7:0]   scan_out;

  roi_lane_idle dut (.*, .lane_id (2'd1), .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0));

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // out_data and out_end_info are data qualified by out_hit and out_end, and
  // scan_out carries chain data, so they are reported but not judged.
  wire [8:0] control = {tbl_applied, out_valid, out_hit, out_end, bist_done, bist_fail};
  string     control_names [9] = '{"tbl_applied", "out_valid", "out_hit", "out_end", "bist_done",
                                   "bist_fail[3]", "bist_fail[2]", "bist_fail[1]", "bist_fail[0]"};

  wire judging;
  wire done;
  int  cycle;
  int  errors;
  int  checked;
  int  data_unknown;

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
  reset_x_sequence #(.SETTLE (4)) u_sequence (.*, .reset (rst));

  initial begin
    errors       = 0;
    checked      = 0;
    data_unknown = 0;
    wait (done);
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
