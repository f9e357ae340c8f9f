// =============================================================================
// march_cminus.sv    March C- sequencer for SRAM BIST ports
// =============================================================================

module march_cminus #(
  parameter int ADDR_W       = 9,
  parameter int READ_LATENCY = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              run,
  output logic              bist_en,
  output logic              mem_en,
  output logic              mem_write,
  output logic              mem_read,
  output logic [ADDR_W-1:0] mem_addr,
  output logic              mem_data_one,
  output logic              check,
  output logic              check_one,
  output logic              busy,
  output logic              done
);

  localparam logic [ADDR_W-1:0] FIRST_ADDR   = '0;
  localparam logic [ADDR_W-1:0] LAST_ADDR    = '1;
  localparam logic [2:0]        LAST_ELEMENT = 3'd5;

  // MEN stays low for two cycles on each side of the BIST_EN rise
  localparam logic [2:0] ENABLE_AT = 3'd1;
  localparam logic [2:0] START_AT  = 3'd3;
  localparam logic [2:0] DRAIN_END = 3'(READ_LATENCY - 1);

  typedef enum logic [2:0] {
    IDLE,
    GUARD,
    MARCH,
    DRAIN,
    STOP,
    FINISHED
  } state_t;

  state_t                state;
  logic [2:0]            wait_count;
  logic                  memory_enable;
  logic [2:0]            element;
  logic                  phase;
  logic [READ_LATENCY-1:0] check_pipe;
  logic [READ_LATENCY-1:0] check_one_pipe;

  // ---------------------------------------------------------------------------
  // Element table
  // ---------------------------------------------------------------------------
  // elements: (w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) (r0)
  function automatic logic two_ops(input logic [2:0] index);
    return (index != 3'd0) && (index != LAST_ELEMENT);
  endfunction

  function automatic logic descending(input logic [2:0] index);
    return (index == 3'd3) || (index == 3'd4);
  endfunction

  function automatic logic op_write(input logic [2:0] index, input logic second);
    return (index == 3'd0) || (two_ops(index) && second);
  endfunction

  function automatic logic op_one(input logic [2:0] index, input logic second);
    logic reads_one;
    reads_one = (index == 3'd2) || (index == 3'd4);
    return two_ops(index) && (second ^ reads_one);
  endfunction

  // ---------------------------------------------------------------------------
  // Next operation
  // ---------------------------------------------------------------------------
  logic              element_end;
  logic              last_op;
  logic [2:0]        next_element;
  logic              next_phase;
  logic [ADDR_W-1:0] next_addr;

  always_comb begin
    element_end  = descending(element) ? (mem_addr == FIRST_ADDR) : (mem_addr == LAST_ADDR);
    last_op      = (element == LAST_ELEMENT) && element_end;
    next_element = element;
    next_phase   = 1'b0;
    next_addr    = mem_addr;

    if (two_ops(element) && !phase) begin
      next_phase = 1'b1;
    end else if (!element_end) begin
      if (descending(element)) begin
        next_addr = mem_addr - 1'b1;
      end else begin
        next_addr = mem_addr + 1'b1;
      end
    end else begin
      next_element = element + 3'd1;
      if (descending(next_element)) begin
        next_addr = LAST_ADDR;
      end else begin
        next_addr = FIRST_ADDR;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      wait_count    <= '0;
      element       <= '0;
      phase         <= 1'b0;
      mem_addr      <= '0;
      bist_en       <= 1'b0;
      memory_enable <= 1'b0;
      mem_write     <= 1'b0;
      mem_read      <= 1'b0;
      mem_data_one  <= 1'b0;
    end else if (!run && (state != IDLE) && (state != FINISHED)) begin
      // abort: MEN low for a cycle before BIST_EN falls
      state         <= STOP;
      memory_enable <= 1'b0;
      mem_write     <= 1'b0;
      mem_read      <= 1'b0;
      bist_en       <= bist_en && memory_enable;
      if (!bist_en) begin
        state <= IDLE;
      end
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state      <= GUARD;
            wait_count <= '0;
          end
        end

        GUARD: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == ENABLE_AT) begin
            bist_en <= 1'b1;
          end
          if (wait_count == START_AT) begin
            state        <= MARCH;
            element      <= '0;
            phase        <= 1'b0;
            mem_addr     <= FIRST_ADDR;
            memory_enable <= 1'b1;
            mem_write    <= op_write(3'd0, 1'b0);
            mem_read     <= !op_write(3'd0, 1'b0);
            mem_data_one <= op_one(3'd0, 1'b0);
          end
        end

        MARCH: begin
          if (last_op) begin
            state      <= DRAIN;
            wait_count <= '0;
            memory_enable <= 1'b0;
            mem_write  <= 1'b0;
            mem_read   <= 1'b0;
          end else begin
            element      <= next_element;
            phase        <= next_phase;
            mem_addr     <= next_addr;
            mem_write    <= op_write(next_element, next_phase);
            mem_read     <= !op_write(next_element, next_phase);
            mem_data_one <= op_one(next_element, next_phase);
          end
        end

        DRAIN: begin
          bist_en    <= 1'b0;
          wait_count <= wait_count + 3'd1;
          if (wait_count == DRAIN_END) begin
            state <= FINISHED;
          end
        end

        FINISHED: begin
          if (!run) begin
            state <= IDLE;
          end
        end

        default: begin
          bist_en <= 1'b0;
          if (!bist_en) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      check_pipe     <= '0;
      check_one_pipe <= '0;
    end else begin
      check_pipe     <= {check_pipe[READ_LATENCY-2:0], memory_enable && mem_read};
      check_one_pipe <= {check_one_pipe[READ_LATENCY-2:0], mem_data_one};
    end
  end

  // A reset in mid-run drops BIST_EN at its clock edge, so MEN is gated by
  // the reset itself to keep it low in the cycle before that change.
  assign mem_en    = memory_enable && !rst;

  assign check     = check_pipe[READ_LATENCY-1];
  assign check_one = check_one_pipe[READ_LATENCY-1];
  assign busy      = (state != IDLE) && (state != FINISHED);
  assign done      = (state == FINISHED);

endmodule
