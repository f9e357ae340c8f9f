// =============================================================================
// RM_IHPSG13_2P_512x32_c2_bm_bist.sv    Frame buffer SRAM model with stuck-at faults
// =============================================================================

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  localparam int WIDTH      = 32;
  localparam int WORDS      = 512;
  localparam int MAX_FAULTS = 8;

  // Rules on the pins are checked only once reset has had time to act,
  // because a gate-level start leaves every register arbitrary.
  localparam int WARMUP_EDGES = 64;

  logic [WIDTH-1:0] memory [WORDS];

  // ---------------------------------------------------------------------------
  // Stuck-at faults from +sram_stuck=PATH:ADDRESS:MASK:BIT:VALUE[:LAST_EDGE],...
  // A fault with LAST_EDGE is gone after that many clock edges.
  // ---------------------------------------------------------------------------
  int          fault_count;
  logic [8:0]  fault_address [MAX_FAULTS];
  logic [8:0]  fault_mask [MAX_FAULTS];
  int          fault_bit [MAX_FAULTS];
  logic        fault_value [MAX_FAULTS];
  int          fault_last [MAX_FAULTS];
  int          clock_edges;

  // A netlist writer can prefix an instance name with "u_" once more
  // (u_u_banks for u_banks), so paths are compared without the repeat.
  function automatic string plain_path(input string text);
    string plain;
    plain = "";
    for (int i = 0; i < text.len(); i++) begin
      if (i + 4 <= text.len() && text.substr(i, i + 3) == "u_u_") begin
        i++;
        continue;
      end
      plain = {plain, text.substr(i, i)};
    end
    return plain;
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic add_fault(input string entry, input string path);
    string       part;
    string       piece;
    int          number [5];
    int          count;
    int          start;
    count = 0;
    start = 0;
    for (int i = 0; i <= entry.len(); i++) begin
      if (i == entry.len() || entry.substr(i, i) == ":") begin
        piece = entry.substr(start, i - 1);
        if (count == 0) begin
          part = piece;
        end else if (count <= 5) begin
          number[count - 1] = piece.atoi();
        end
        count++;
        start = i + 1;
      end
    end
    if (count != 5 && count != 6) begin
      $error("sram_stuck entry '%s' is not PATH:ADDRESS:MASK:BIT:VALUE[:LAST_EDGE]", entry);
      return;
    end
    if (!contains(path, part)) begin
      return;
    end
    if (fault_count == MAX_FAULTS) begin
      $error("%s: more than %0d stuck bits", path, MAX_FAULTS);
      return;
    end
    if (number[2] < 0 || number[2] >= WIDTH) begin
      $error("%s: stuck bit %0d out of range", path, number[2]);
      return;
    end
    fault_address[fault_count] = number[0][8:0];
    fault_mask[fault_count] = number[1][8:0];
    fault_bit[fault_count] = number[2];
    fault_value[fault_count] = number[3] != 0;
    fault_last[fault_count] = (count == 6) ? number[4] : -1;
    $display("%s: bit %0d stuck at %0d at address %0d mask %0d until edge %0d", path, fault_bit[fault_count],
             fault_value[fault_count], fault_address[fault_count], fault_mask[fault_count],
             fault_last[fault_count]);
    fault_count++;
  endtask

  initial begin
    string faults;
    string path;
    int    start;
    fault_count = 0;
    clock_edges = 0;
    path = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_stuck=%s", faults)) begin
      start = 0;
      for (int i = 0; i <= faults.len(); i++) begin
        if (i == faults.len() || faults.substr(i, i) == ",") begin
          if (i > start) begin
            add_fault(faults.substr(start, i - 1), path);
          end
          start = i + 1;
        end
      end
    end
  end

  function automatic logic [WIDTH-1:0] cell_read(input logic [8:0] address, input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int i = 0; i < fault_count; i++) begin
      if ((address & fault_mask[i]) == (fault_address[i] & fault_mask[i])
          && (fault_last[i] < 0 || clock_edges <= fault_last[i])) begin
        result[fault_bit[i]] = fault_value[i];
      end
    end
    return result;
  endfunction

  always @(posedge A_CLK) begin
    clock_edges <= clock_edges + 1;
  end

  // ---------------------------------------------------------------------------
  // Port A
  // ---------------------------------------------------------------------------
  logic             a_port_clock;
  logic [8:0]       a_port_address;
  logic [WIDTH-1:0] a_port_data;
  logic [WIDTH-1:0] a_port_mask;
  logic             a_port_enable;
  logic             a_port_write;
  logic             a_port_read;
  logic [WIDTH-1:0] a_port_read_data;

  assign a_port_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign a_port_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_port_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign a_port_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
  assign a_port_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign a_port_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign a_port_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign A_DOUT    = a_port_read_data;

  always @(posedge a_port_clock) begin
    if (a_port_enable && a_port_write) begin
      memory[a_port_address] <= (memory[a_port_address] & ~a_port_mask) | (a_port_data & a_port_mask);
      if (a_port_read) begin
        a_port_read_data <= cell_read(a_port_address, (memory[a_port_address] & ~a_port_mask) | (a_port_data & a_port_mask));
      end
    end else if (a_port_enable && a_port_read) begin
      a_port_read_data <= cell_read(a_port_address, memory[a_port_address]);
    end
  end

  // no access in the cycles before and after a BIST_EN change, and DLY tied high
  int   a_port_edges;
  logic a_port_last_bist_enable;
  logic a_port_last_access;

  initial begin
    a_port_edges = 0;
  end

  always @(posedge A_CLK) begin
    if (a_port_edges >= WARMUP_EDGES) begin
      if (A_BIST_EN != a_port_last_bist_enable && (a_port_last_access || A_MEN || A_BIST_MEN)) begin
        $error("%m: A_BIST_EN changed with an access in the cycle before or after");
      end
      if (A_DLY !== 1'b1) begin
        $error("%m: A_DLY is not tied high");
      end
    end else begin
      a_port_edges <= a_port_edges + 1;
    end
    a_port_last_bist_enable <= A_BIST_EN;
    a_port_last_access <= A_MEN || A_BIST_MEN;
  end

  // ---------------------------------------------------------------------------
  // Port B
  // ---------------------------------------------------------------------------
  logic             b_port_clock;
  logic [8:0]       b_port_address;
  logic [WIDTH-1:0] b_port_data;
  logic [WIDTH-1:0] b_port_mask;
  logic             b_port_enable;
  logic             b_port_write;
  logic             b_port_read;
  logic [WIDTH-1:0] b_port_read_data;

  assign b_port_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  assign b_port_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_port_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  assign b_port_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;
  assign b_port_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  assign b_port_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  assign b_port_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  assign B_DOUT    = b_port_read_data;

  always @(posedge b_port_clock) begin
    if (b_port_enable && b_port_write) begin
      memory[b_port_address] <= (memory[b_port_address] & ~b_port_mask) | (b_port_data & b_port_mask);
      if (b_port_read) begin
        b_port_read_data <= cell_read(b_port_address, (memory[b_port_address] & ~b_port_mask) | (b_port_data & b_port_mask));
      end
    end else if (b_port_enable && b_port_read) begin
      b_port_read_data <= cell_read(b_port_address, memory[b_port_address]);
    end
  end

  // no access in the cycles before and after a BIST_EN change, and DLY tied high
  int   b_port_edges;
  logic b_port_last_bist_enable;
  logic b_port_last_access;

  initial begin
    b_port_edges = 0;
  end

  always @(posedge B_CLK) begin
    if (b_port_edges >= WARMUP_EDGES) begin
      if (B_BIST_EN != b_port_last_bist_enable && (b_port_last_access || B_MEN || B_BIST_MEN)) begin
        $error("%m: B_BIST_EN changed with an access in the cycle before or after");
      end
      if (B_DLY !== 1'b1) begin
        $error("%m: B_DLY is not tied high");
      end
    end else begin
      b_port_edges <= b_port_edges + 1;
    end
    b_port_last_bist_enable <= B_BIST_EN;
    b_port_last_access <= B_MEN || B_BIST_MEN;
  end

endmodule
