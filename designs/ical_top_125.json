{
  "top": "ical_top",
  "files": [
    "rtl/ical_pkg.sv",
    "rtl/ical_sync.sv",
    "rtl/ical_reset_sync.sv",
    "rtl/ical_clock_gate.sv",
    "rtl/ical_sram_512x16.sv",
    "rtl/ical_sram_64x64.sv",
    "rtl/ical_lane.sv",
    "rtl/ical_snapshot.sv",
    "rtl/ical_estimator.sv",
    "rtl/ical_table_slice.sv",
    "rtl/ical_table.sv",
    "rtl/ical_interp.sv",
    "rtl/ical_seq_link.sv",
    "rtl/ical_packet.sv",
    "rtl/ical_regs.sv",
    "rtl/ical_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "seq_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "adc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "seq_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ical_tb",
    "files": [
      "tb/ical_tb_pkg.sv",
      "tb/ical_tb.sv"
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
      "+test=swap+mismatch+muted+threshold",
      "+test=skip+temperature+converge+refold+release",
      "+test=link +seed=1",
      "+test=readback +seed=2",
      "+test=resets +seed=3",
      "+test=crossing+port +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6",
      "+test=fold +seed=7",
      "+test=preload +seed=8",
      "+test=resets +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ical_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/grade125/ical_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
