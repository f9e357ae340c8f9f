// =============================================================================
// top_frame_buf.sv    512x64 frame buffer from two 512x32 macros
// =============================================================================

module top_frame_buf
  import roi_pkg::*;
(
  input  logic              clk,

  // ring writes on port A
  input  logic              write_enable,
  input  logic [8:0]        write_address,
  input  logic [WORD_W-1:0] write_data,

  // frame reads on port B, data registered two cycles after the read
  input  logic              read_enable,
  input  logic [8:0]        read_address,
  output logic [WORD_W-1:0] read_data,

  // memory BIST
  input  logic              bist_en,
  input  logic              bist_mem_en,
  input  logic              bist_write,
  input  logic              bist_read,
  input  logic [8:0]        bist_address,
  input  logic              bist_data_one
);

  localparam int HALF_W = WORD_W / 2;

  logic [WORD_W-1:0] macro_data;
  logic              bist_write_enable;
  logic              bist_read_enable;

  assign bist_write_enable = bist_mem_en && bist_write;
  assign bist_read_enable  = bist_mem_en && bist_read;

  // low and high halves
  for (genvar half = 0; half < 2; half++) begin : g_half
    sram_tp_512x32 u_sram (
      .clk         (clk),
      .a_men       (write_enable),
      .a_wen       (write_enable),
      .a_addr      (write_address),
      .a_din       (write_data[half*HALF_W +: HALF_W]),
      .b_men       (read_enable),
      .b_ren       (read_enable),
      .b_addr      (read_address),
      .b_dout      (macro_data[half*HALF_W +: HALF_W]),
      .bist_en     (bist_en),
      .a_bist_men  (bist_write_enable),
      .a_bist_wen  (bist_write_enable),
      .a_bist_addr (bist_address),
      .a_bist_din  ({HALF_W{bist_data_one}}),
      .b_bist_men  (bist_read_enable),
      .b_bist_ren  (bist_read_enable),
      .b_bist_addr (bist_address)
    );
  end

  // read data register beside the macros
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
