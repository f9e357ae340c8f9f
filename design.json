{
  "top": "roi_top",
  "files": [
    "rtl/roi_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/march_cminus.sv",
    "rtl/lane_secded.sv",
    "rtl/lane_ingest.sv",
    "rtl/lane_binner.sv",
    "rtl/lane_banks.sv",
    "rtl/lane_roi_match.sv",
    "rtl/lane_readout.sv",
    "rtl/lane_sorter.sv",
    "rtl/lane_out.sv",
    "rtl/lane_bist.sv",
    "rtl/roi_lane.sv",
    "rtl/top_reset.sv",
    "rtl/top_timebase.sv",
    "rtl/top_downlink.sv",
    "rtl/top_roi_bcast.sv",
    "rtl/top_frame_buf.sv",
    "rtl/top_frame_build.sv",
    "rtl/top_uplink.sv",
    "rtl/top_tap.sv",
    "rtl/top_bist.sv",
    "rtl/roi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "roi_tb",
    "files": [
      "tb/roi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=lateness",
      "+test=commit",
      "+test=timeset",
      "+test=wrap",
      "+test=bist_traffic",
      "+test=bist_fault +sram_stuck=u_lane2.u_banks.g_bank[1]:5:511:3:1,u_frame_buf.g_half[1]:77:511:30:0,u_banks:6:511:7:0:7500,u_frame_buf.g_half[0]:9:511:4:1:15000",
      "+test=ecc +sram_faults=ecc",
      "+test=downlink",
      "+test=resets",
      "+test=sorter"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/roi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "roi_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/roi_top/config.mk",
    "sdc": [
      "constraints/roi_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Calvo et al., Epitaxial hybrid pixel with triggerless readout in 130 nm CMOS technology for the Micro Vertex Detector of the PANDA experiment, section 3.4",
      "Pham et al., Design of the OBELIX monolithic CMOS pixel sensor for an upgrade of the Belle II vertex detector, section 3.3"
    ]
  }
}