// =============================================================================
// roi_top.sv    Pantino-ROI hit concentrator top level
// =============================================================================

module roi_top
  import roi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // links, lane L owns links 4L to 4L+3
  input  logic                 link0_valid,
  input  logic [HIT_W-1:0]     link0_data,
  input  logic                 link1_valid,
  input  logic [HIT_W-1:0]     link1_data,
  input  logic                 link2_valid,
  input  logic [HIT_W-1:0]     link2_data,
  input  logic                 link3_valid,
  input  logic [HIT_W-1:0]     link3_data,
  input  logic                 link4_valid,
  input  logic [HIT_W-1:0]     link4_data,
  input  logic                 link5_valid,
  input  logic [HIT_W-1:0]     link5_data,
  input  logic                 link6_valid,
  input  logic [HIT_W-1:0]     link6_data,
  input  logic                 link7_valid,
  input  logic [HIT_W-1:0]     link7_data,
  input  logic                 link8_valid,
  input  logic [HIT_W-1:0]     link8_data,
  input  logic                 link9_valid,
  input  logic [HIT_W-1:0]     link9_data,
  input  logic                 link10_valid,
  input  logic [HIT_W-1:0]     link10_data,
  input  logic                 link11_valid,
  input  logic [HIT_W-1:0]     link11_data,
  input  logic                 link12_valid,
  input  logic [HIT_W-1:0]     link12_data,
  input  logic                 link13_valid,
  input  logic [HIT_W-1:0]     link13_data,
  input  logic                 link14_valid,
  input  logic [HIT_W-1:0]     link14_data,
  input  logic                 link15_valid,
  input  logic [HIT_W-1:0]     link15_data,

  // downlink
  input  logic                 dl_valid,
  input  logic [15:0]          dl_data,

  // uplink
  output logic                 ul_valid,
  output logic [WORD_W-1:0]    ul_data,
  input  logic                 ul_ready,

  // TAP
  input  logic                 tck,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,
  input  logic                 trst_n,

  // scan
  input  logic                 scan_en,
  input  logic [CHAINS-1:0]    scan_in,
  output logic [CHAINS-1:0]    scan_out
);

endmodule
