// =============================================================================
// top_downlink.sv    Downlink packet decoder
// =============================================================================

module top_downlink
  import roi_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // pins
  input  logic                          dl_valid,
  input  logic [15:0]                   dl_data,

  // commands, one cycle after decode
  output logic                          window_write,
  output logic                          commit,
  output logic                          time_set,
  output logic                          config_write,
  output logic                          error,

  // fields, valid with the command (payload fields one cycle longer)
  output logic [1:0]                    window_lane,
  output logic [WINDOW_INDEX_W-1:0]     window_index,
  output window_t                       window_data,
  output logic [SLICE_W-1:0]            commit_slice,
  output logic [TICK_W-1:0]             time_tick,
  output logic [SLICE_W-1:0]            time_slice,
  output logic [OFFSET_W-1:0]           time_offset,
  output logic [LINKS-1:0]              config_link_enable,
  output logic                          config_roi_bypass
);

  // the widest field set is a window's, P[82:0]
  localparam int PAYLOAD_W = WINDOW_W;

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    CHECK
  } state_t;

  logic                 pin_valid;
  logic [15:0]          pin_data;
  state_t               state;
  logic [3:0]           opcode;
  logic [5:0]           argument;
  logic [2:0]           words_left;
  logic [15:0]          check_sum;
  logic [PAYLOAD_W-1:0] payload;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= dl_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= dl_data;
  end

  // ---------------------------------------------------------------------------
  // Header and check word
  // ---------------------------------------------------------------------------
  logic       header_good;
  logic [2:0] header_length;
  logic       check_good;
  logic       fields_good;

  always_comb begin
    header_good   = 1'b1;
    header_length = 3'(CONFIG_PAYLOAD_WORDS);
    case (pin_data[11:8])
      OP_WINDOW:   header_length = 3'(WINDOW_PAYLOAD_WORDS);
      OP_COMMIT:   header_length = 3'(COMMIT_PAYLOAD_WORDS);
      OP_TIME_SET: header_length = 3'(TIME_PAYLOAD_WORDS);
      OP_CONFIG:   header_length = 3'(CONFIG_PAYLOAD_WORDS);
      default:     header_good   = 1'b0;
    endcase
    if (pin_data[15:12] != DL_MARKER) begin
      header_good = 1'b0;
    end

    check_good  = (pin_data == check_sum);
    fields_good = 1'b1;
    if ((opcode == OP_WINDOW) && (argument[3:0] >= 4'(ROI_WINDOWS))) begin
      fields_good = 1'b0;
    end
    if ((opcode == OP_TIME_SET) && (payload[5:0] >= 6'(SLICE_STRIDE))) begin
      fields_good = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
    end else if (pin_valid) begin
      case (state)
        HEADER: begin
          if (header_good) begin
            state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (words_left == 3'd1) begin
            state <= CHECK;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      if (state == HEADER) begin
        opcode     <= pin_data[11:8];
        argument   <= pin_data[5:0];
        words_left <= header_length;
        check_sum  <= pin_data;
      end
      if (state == PAYLOAD) begin
        words_left <= words_left - 3'd1;
        check_sum  <= check_sum ^ pin_data;
        payload    <= {payload[PAYLOAD_W-17:0], pin_data};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  logic packet_end;
  logic packet_good;

  assign packet_end  = pin_valid && (state == CHECK);
  assign packet_good = packet_end && check_good && fields_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_write <= 1'b0;
      commit       <= 1'b0;
      time_set     <= 1'b0;
      config_write <= 1'b0;
      error        <= 1'b0;
    end else begin
      window_write <= packet_good && (opcode == OP_WINDOW);
      commit       <= packet_good && (opcode == OP_COMMIT);
      time_set     <= packet_good && (opcode == OP_TIME_SET);
      config_write <= packet_good && (opcode == OP_CONFIG);
      error        <= (packet_end && !packet_good) || (pin_valid && (state == HEADER) && !header_good);
    end
  end

  // ---------------------------------------------------------------------------
  // Fields
  // ---------------------------------------------------------------------------
  // The next packet's first payload word shifts the payload no earlier than
  // two cycles after the command, so the fields need no register of their own.
  assign window_lane        = argument[5:4];
  assign window_index       = argument[3:0];
  assign window_data        = window_t'(payload[WINDOW_W-1:0]);
  assign commit_slice       = payload[SLICE_W-1:0];
  assign time_tick          = payload[56:30];
  assign time_slice         = payload[25:6];
  assign time_offset        = payload[5:0];
  assign config_link_enable = payload[LINKS-1:0];
  assign config_roi_bypass  = payload[16];

endmodule
