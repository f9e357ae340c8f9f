// =============================================================================
// sram_port_monitor.sv    SRAM port activity in shift and capture
// =============================================================================

`timescale 1ns/1ps

module sram_port_monitor #(
  parameter string NAME     = "",
  parameter int    WIDTH    = 64,
  parameter bit    OBSERVED = 1'b1
) (
  input logic             clk,
  input logic             scan_en,
  input logic             men,
  input logic             wen,
  input logic             ren,
  input logic             bist_en,
  input logic             bist_men,
  input logic             bist_wen,
  input logic             bist_ren,
  input logic [WIDTH-1:0] dout
);

  localparam int LOAD    = 0;
  localparam int CAPTURE = 1;
  localparam int UNLOAD  = 2;

  // the access taken at an edge, with BIST_EN selecting the port
  logic enable;
  logic write;
  logic read;

  assign enable = bist_en ? bist_men : men;
  assign write  = enable & (bist_en ? bist_wen : wen);
  assign read   = enable & (bist_en ? bist_ren : ren);

  // ---------------------------------------------------------------------------
  // Counts by phase
  // ---------------------------------------------------------------------------
  // Shift edges before the first capture edge load, and those after it
  // unload. A BIST_EN change is counted against the phase of the edge that
  // made it.
  int   edges [3];
  int   accesses [3];
  int   writes [3];
  int   reads [3];
  int   unknown [3];
  int   changes [3];
  int   last_phase;
  logic last_bist_en;
  int   phase;
  int   dout_unknown;
  logic captured;
  logic capture_enable;
  logic capture_write;
  logic capture_read;
  logic capture_bist_en;

  initial begin
    for (int i = 0; i < 3; i++) begin
      edges[i]    = 0;
      accesses[i] = 0;
      writes[i]   = 0;
      reads[i]    = 0;
      unknown[i]  = 0;
      changes[i]  = 0;
    end
    last_phase   = -1;
    last_bist_en = 1'bx;
    captured     = 1'b0;
  end

  always @(posedge clk) begin
    phase = (scan_en !== 1'b1) ? CAPTURE : captured ? UNLOAD : LOAD;
    edges[phase] += 1;
    if (enable === 1'b1) begin
      accesses[phase] += 1;
    end else if (enable !== 1'b0) begin
      unknown[phase] += 1;
    end
    if (write === 1'b1) begin
      writes[phase] += 1;
    end
    if (read === 1'b1) begin
      reads[phase] += 1;
    end
    if (last_phase >= 0 && (bist_en ^ last_bist_en) === 1'b1) begin
      changes[last_phase] += 1;
    end

    // first capture edge, with the data that the read register takes
    if (phase == CAPTURE && !captured) begin
      captured        = 1'b1;
      capture_enable  = enable;
      capture_write   = write;
      capture_read    = read;
      capture_bist_en = bist_en;
      dout_unknown    = 0;
      for (int i = 0; i < WIDTH; i++) begin
        if (dout[i] !== 1'b0 && dout[i] !== 1'b1) begin
          dout_unknown += 1;
        end
      end
    end
    last_phase   = phase;
    last_bist_en = bist_en;
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------
  string dout_text;

  final begin
    $display("SRAM %s load %0d %0d %0d %0d %0d %0d", NAME, edges[LOAD], accesses[LOAD], writes[LOAD],
             reads[LOAD], unknown[LOAD], changes[LOAD]);
    $display("SRAM %s unload %0d %0d %0d %0d %0d %0d", NAME, edges[UNLOAD], accesses[UNLOAD], writes[UNLOAD],
             reads[UNLOAD], unknown[UNLOAD], changes[UNLOAD]);
    if (captured) begin
      dout_text = "-";
      if (OBSERVED) begin
        dout_text = $sformatf("%0d/%0d", dout_unknown, WIDTH);
      end
      $display("SRAM %s capture %0d %0d %0d %0d %0d %b %b %b %b %s", NAME, edges[CAPTURE], accesses[CAPTURE],
               writes[CAPTURE], reads[CAPTURE], changes[CAPTURE], capture_enable, capture_write, capture_read,
               capture_bist_en, dout_text);
    end
  end

endmodule
