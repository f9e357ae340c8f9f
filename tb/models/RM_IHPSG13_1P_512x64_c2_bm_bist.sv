// =============================================================================
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv    Bank SRAM model with stuck-at faults
// =============================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int WIDTH      = 64;
  localparam int WORDS      = 512;
  localparam int MAX_FAULTS = 128;
  localparam int TABLE_DEPTH = 1024;

  // Rules on the pins are checked only once reset has had time to act,
  // because a gate-level start leaves every register arbitrary.
  localparam int WARMUP_EDGES = 64;

  logic [WIDTH-1:0] memory [WORDS];

  // ---------------------------------------------------------------------------
  // Stuck-at faults from +sram_stuck=PATH:ADDRESS:MASK:BIT:VALUE[:LAST_EDGE],...
  // and from +sram_faults=NAME, the table tb/vectors/NAME.faults.hex
  // ---------------------------------------------------------------------------
  // A fault with LAST_EDGE is gone after that many clock edges. A table record
  // is {macro[7:0], address[8:0], mask[8:0], bit[5:0], value, last_edge[30:0]},
  // with the macro numbered as in the failing-macro map (4L+b), macro FF ending
  // the table and a last edge of all ones for a fault that never goes.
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

  task automatic store_fault(input string path, input int address, input int mask, input int bit_index,
                             input int value, input int last_edge);
    if (fault_count == MAX_FAULTS) begin
      $error("%s: more than %0d stuck bits", path, MAX_FAULTS);
      return;
    end
    if (bit_index < 0 || bit_index >= WIDTH) begin
      $error("%s: stuck bit %0d out of range", path, bit_index);
      return;
    end
    fault_address[fault_count] = address[8:0];
    fault_mask[fault_count] = mask[8:0];
    fault_bit[fault_count] = bit_index;
    fault_value[fault_count] = value != 0;
    fault_last[fault_count] = last_edge;
    fault_count++;
  endtask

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
    $display("%s: bit %0d stuck at %0d at address %0d mask %0d", path, number[2], number[3], number[0], number[1]);
    store_fault(path, number[0], number[1], number[2], number[3], (count == 6) ? number[4] : -1);
  endtask

  // the macro's number in the failing-macro map, from its instance path
  function automatic int macro_number(input string path);
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (contains(path, $sformatf("u_lane%0d.u_banks.g_bank[%0d]", lane, bank))) begin
          return 4 * lane + bank;
        end
      end
    end
    return -1;
  endfunction

  task automatic add_table(input string name, input string path);
    logic [63:0] records [TABLE_DEPTH];
    int          own;
    int          found;
    bit          ended;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      records[i] = '0;
    end
    $readmemh({"tb/vectors/", name, ".faults.hex"}, records);
    own = macro_number(path);
    if (own < 0) begin
      $error("%s: no macro number for the fault table", path);
    end
    found = 0;
    ended = 1'b0;
    for (int i = 0; i < TABLE_DEPTH && !ended; i++) begin
      if (records[i][63:56] == 8'hFF) begin
        ended = 1'b1;
      end else if (int'(records[i][63:56]) == own) begin
        store_fault(path, int'(records[i][55:47]), int'(records[i][46:38]), int'(records[i][37:32]),
                    int'(records[i][31]), records[i][30:0] == '1 ? -1 : int'(records[i][30:0]));
        found++;
      end
    end
    if (!ended) begin
      $error("%s: fault table %s missing or without its end record", path, name);
    end
    $display("%s: %0d stuck bits from the table %s", path, found, name);
  endtask

  initial begin
    string faults;
    string table_name;
    string path;
    int    start;
    fault_count = 0;
    clock_edges = 0;
    path = plain_path($sformatf("%m"));
    if ($value$plusargs("sram_faults=%s", table_name)) begin
      add_table(table_name, path);
    end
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

endmodule
