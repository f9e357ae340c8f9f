// =============================================================================
// sram_array_model.sv    SRAM array and ports with stuck-at faults
// =============================================================================

module sram_array_model #(
  parameter int WIDTH       = 64,
  parameter int PORTS       = 1,
  parameter int MAX_FAULTS  = 8,
  parameter bit FAULT_TABLE = 1'b0
) (
  input  logic [PORTS-1:0]       clock,
  input  logic [PORTS-1:0]       memory_enable,
  input  logic [PORTS-1:0]       write_enable,
  input  logic [PORTS-1:0]       read_enable,
  input  logic [PORTS*9-1:0]     address,
  input  logic [PORTS*WIDTH-1:0] data_in,
  input  logic [PORTS-1:0]       delay,
  output wire  [PORTS*WIDTH-1:0] data_out,
  input  logic [PORTS*WIDTH-1:0] bit_mask,
  input  logic [PORTS-1:0]       bist_clock,
  input  logic [PORTS-1:0]       bist_mode,
  input  logic [PORTS-1:0]       bist_memory_enable,
  input  logic [PORTS-1:0]       bist_write_enable,
  input  logic [PORTS-1:0]       bist_read_enable,
  input  logic [PORTS*9-1:0]     bist_address,
  input  logic [PORTS*WIDTH-1:0] bist_data_in,
  input  logic [PORTS*WIDTH-1:0] bist_bit_mask
);

  localparam int WORDS       = 512;
  localparam int TABLE_DEPTH = 1024;

  // Rules on the pins are checked only once reset has had time to act,
  // because a gate-level start leaves every register arbitrary.
  localparam int WARMUP_EDGES = 64;

  logic [WIDTH-1:0] memory [WORDS];

  // ---------------------------------------------------------------------------
  // Stuck-at faults from +sram_stuck=PATH:ADDRESS:MASK:BIT:VALUE[:LAST_EDGE],...
  // and, with FAULT_TABLE, from +sram_faults=NAME (tb/vectors/NAME.faults.hex)
  // ---------------------------------------------------------------------------
  // A fault with LAST_EDGE is gone after that many edges of the first port's
  // clock. A table record is {macro[7:0], address[8:0], mask[8:0], bit[5:0],
  // value, last_edge[30:0]}, with the macro numbered as in the failing-macro
  // map (4L+b), macro FF ending the table and a last edge of all ones for a
  // fault that never goes.
  int          fault_count;
  logic [8:0]  fault_address [MAX_FAULTS];
  logic [8:0]  fault_mask [MAX_FAULTS];
  int          fault_bit [MAX_FAULTS];
  logic        fault_value [MAX_FAULTS];
  int          fault_last [MAX_FAULTS];
  int          clock_edges;

  // the macro's own instance path, this array's parent
  string       macro_path;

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

  function automatic string parent_path(input string text);
    for (int i = text.len() - 1; i > 0; i--) begin
      if (text.substr(i, i) == ".") begin
        return text.substr(0, i - 1);
      end
    end
    return text;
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

  function automatic bit store_fault(input string path, input int word, input int mask, input int bit_index,
                                     input int value, input int last_edge);
    if (fault_count == MAX_FAULTS) begin
      $error("%s: more than %0d stuck bits", path, MAX_FAULTS);
      return 1'b0;
    end
    if (bit_index < 0 || bit_index >= WIDTH) begin
      $error("%s: stuck bit %0d out of range", path, bit_index);
      return 1'b0;
    end
    fault_address[fault_count] = word[8:0];
    fault_mask[fault_count] = mask[8:0];
    fault_bit[fault_count] = bit_index;
    fault_value[fault_count] = value != 0;
    fault_last[fault_count] = last_edge;
    fault_count++;
    return 1'b1;
  endfunction

  task automatic add_fault(input string entry, input string path);
    string       part;
    string       piece;
    int          number [5];
    int          count;
    int          start;
    int          last;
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
    last = (count == 6) ? number[4] : -1;
    if (store_fault(path, number[0], number[1], number[2], number[3], last)) begin
      $display("%s: bit %0d stuck at %0d at address %0d mask %0d until edge %0d", path, fault_bit[fault_count - 1],
               fault_value[fault_count - 1], fault_address[fault_count - 1], fault_mask[fault_count - 1],
               fault_last[fault_count - 1]);
    end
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
        void'(store_fault(path, int'(records[i][55:47]), int'(records[i][46:38]), int'(records[i][37:32]),
                          int'(records[i][31]), records[i][30:0] == '1 ? -1 : int'(records[i][30:0])));
        found++;
      end
    end
    if (!ended) begin
      $error("%s: fault table %s missing or without its end record", path, name);
    end
    $display("%s: %0d stuck bits from the table %s", path, found, name);
  endtask

  task automatic load_faults(input string path);
    string faults;
    string table_name;
    int    start;
    if (FAULT_TABLE && $value$plusargs("sram_faults=%s", table_name)) begin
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
  endtask

  // no declarations in this block, so that %m names this array
  initial begin
    macro_path = parent_path($sformatf("%m"));
    fault_count = 0;
    clock_edges = 0;
    load_faults(plain_path(macro_path));
  end

  function automatic logic [WIDTH-1:0] cell_read(input logic [8:0] word, input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int i = 0; i < fault_count; i++) begin
      if ((word & fault_mask[i]) == (fault_address[i] & fault_mask[i])
          && (fault_last[i] < 0 || clock_edges <= fault_last[i])) begin
        result[fault_bit[i]] = fault_value[i];
      end
    end
    return result;
  endfunction

  always @(posedge clock[0]) begin
    clock_edges <= clock_edges + 1;
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    localparam byte LETTER = 8'd65 + port;

    logic             port_clock;
    logic [8:0]       port_address;
    logic [WIDTH-1:0] port_data;
    logic [WIDTH-1:0] port_mask;
    logic             port_enable;
    logic             port_write;
    logic             port_read;
    logic [WIDTH-1:0] port_read_data;

    assign port_clock   = bist_mode[port] ? bist_clock[port]                        : clock[port];
    assign port_address = bist_mode[port] ? bist_address[port * 9 +: 9]             : address[port * 9 +: 9];
    assign port_data    = bist_mode[port] ? bist_data_in[port * WIDTH +: WIDTH]     : data_in[port * WIDTH +: WIDTH];
    assign port_mask    = bist_mode[port] ? bist_bit_mask[port * WIDTH +: WIDTH]    : bit_mask[port * WIDTH +: WIDTH];
    assign port_enable  = bist_mode[port] ? bist_memory_enable[port]                : memory_enable[port];
    assign port_write   = bist_mode[port] ? bist_write_enable[port]                 : write_enable[port];
    assign port_read    = bist_mode[port] ? bist_read_enable[port]                  : read_enable[port];
    assign data_out[port * WIDTH +: WIDTH] = port_read_data;

    always @(posedge port_clock) begin
      if (port_enable && port_write) begin
        memory[port_address] <= (memory[port_address] & ~port_mask) | (port_data & port_mask);
        if (port_read) begin
          port_read_data <= cell_read(port_address, (memory[port_address] & ~port_mask) | (port_data & port_mask));
        end
      end else if (port_enable && port_read) begin
        port_read_data <= cell_read(port_address, memory[port_address]);
      end
    end

    // no access in the cycles before and after a BIST_EN change, and DLY tied high
    int   edges;
    logic last_bist_mode;
    logic last_access;

    initial begin
      edges = 0;
    end

    always @(posedge clock[port]) begin
      if (edges >= WARMUP_EDGES) begin
        if (bist_mode[port] != last_bist_mode
            && (last_access || memory_enable[port] || bist_memory_enable[port])) begin
          $error("%s: %c_BIST_EN changed with an access in the cycle before or after", macro_path, LETTER);
        end
        if (delay[port] !== 1'b1) begin
          $error("%s: %c_DLY is not tied high", macro_path, LETTER);
        end
      end else begin
        edges <= edges + 1;
      end
      last_bist_mode <= bist_mode[port];
      last_access <= memory_enable[port] || bist_memory_enable[port];
    end
  end

endmodule
