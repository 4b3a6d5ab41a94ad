{
  "top": "xse_top",
  "files": [
    "rtl/xse_pkg.sv",
    "rtl/xse_bsout.sv",
    "rtl/xse_cbuf.sv",
    "rtl/xse_clkgate.sv",
    "rtl/xse_coder.sv",
    "rtl/xse_coder_fifo.sv",
    "rtl/xse_ctrl.sv",
    "rtl/xse_ctrl_march.sv",
    "rtl/xse_dquant.sv",
    "rtl/xse_hbuf.sv",
    "rtl/xse_hdwt.sv",
    "rtl/xse_hdwt_lane.sv",
    "rtl/xse_hdwt_level.sv",
    "rtl/xse_lbuf.sv",
    "rtl/xse_mbist.sv",
    "rtl/xse_rbuf.sv",
    "rtl/xse_rc.sv",
    "rtl/xse_rc_length.sv",
    "rtl/xse_rc_sums.sv",
    "rtl/xse_rc_unit.sv",
    "rtl/xse_rin.sv",
    "rtl/xse_ring.sv",
    "rtl/xse_rout.sv",
    "rtl/xse_rst_stage.sv",
    "rtl/xse_rst_sync.sv",
    "rtl/xse_sram_dp256x32.sv",
    "rtl/xse_sram_sp512x64.sv",
    "rtl/xse_sync.sv",
    "rtl/xse_tap.sv",
    "rtl/xse_vdwt.sv",
    "rtl/xse_vin.sv",
    "rtl/xse_xfer.sv",
    "rtl/xse_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tap_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xse_tb",
    "files": [
      "tb/xse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=partial",
      "+test=idle",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=resets",
      "+test=xfer_resets",
      "+test=mbist",
      "+test=ring",
      "+test=wide",
      "+test=resize"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
