// =============================================================================
// top_tap.sv    IEEE 1149.1 test access port
// =============================================================================

module top_tap
  import roi_pkg::*;
(
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,

  // instruction levels
  output logic              test_mode,
  output logic              bist_run,

  // BIST status from the clk domain
  input  logic              status_done,
  input  logic              status_pass,
  input  logic [MACROS-1:0] status_fail
);

  localparam int               DR_W       = 32;
  localparam logic [IR_W-1:0]  IR_CAPTURE = 4'b0101;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]      state;
  logic [IR_W-1:0] ir_shift;
  logic [IR_W-1:0] instruction;
  logic [DR_W-1:0] dr_shift;
  logic            done_sync;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[IR_W-1:1]};
    end
  end

  // instruction and its levels change on the falling edge, as the standard asks
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      test_mode   <= 1'b0;
      bist_run    <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      test_mode   <= 1'b0;
      bist_run    <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode   <= (ir_shift == IR_SCAN_MODE);
      bist_run    <= (ir_shift == IR_BIST_RUN);
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  // Pass and fail hold while the synchronized done is high (top_bist.sv), so
  // they are captured with it.
  sync_bit #(
    .STAGES (2)
  ) u_done_sync (
    .clk (tck),
    .d   (status_done),
    .q   (done_sync)
  );

  logic [DR_W-1:0] dr_capture;
  logic [5:0]      dr_last;

  always_comb begin
    dr_capture = '0;
    dr_last    = '0;
    case (instruction)
      IR_IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_last    = 6'(DR_W - 1);
      end
      IR_BIST_STATUS: begin
        if (done_sync) begin
          dr_capture[BIST_STATUS_W-1:0] = {done_sync, status_pass, status_fail};
        end
        dr_last = 6'(BIST_STATUS_W - 1);
      end
      default: begin
        dr_capture = '0;
        dr_last    = '0;
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int index = 0; index < DR_W; index++) begin
        if (index == int'(dr_last)) begin
          dr_shift[index] <= tdi;
        end else if (index < DR_W - 1) begin
          dr_shift[index] <= dr_shift[index+1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // TDO on the falling edge
  // ---------------------------------------------------------------------------
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
