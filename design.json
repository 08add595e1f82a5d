{
  "top": "wve",
  "files": [
    "rtl/wve_sync.v",
    "rtl/wve_reset_sync.v",
    "rtl/wve_clock_gate.v",
    "rtl/wve_sram_256x32.v",
    "rtl/wve_sram_1024x8.v",
    "rtl/wve_lbuf.v",
    "rtl/wve_encoder_word.v",
    "rtl/wve_encoder.v",
    "rtl/wve_lane.v",
    "rtl/wve_lane_ctrl.v",
    "rtl/wve_pulse_gather.v",
    "rtl/wve_entry_table.v",
    "rtl/wve_host_wr.v",
    "rtl/wve_host_rd.v",
    "rtl/wve_sched.v",
    "rtl/wve_region.v",
    "rtl/wve_fail_log.v",
    "rtl/wve_regs.v",
    "rtl/wve_ahb.v",
    "rtl/wve.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wve_tb",
    "files": [
      "tb/wve_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reads",
      "+test=cancel",
      "+test=ordering",
      "+test=storm",
      "+test=limits",
      "+test=resets",
      "+test=registers",
      "+test=mixed +seed=11 +rd_lat=8 +pulse_time=40",
      "+test=mixed +seed=23 +rd_lat=2 +pulse_time=20",
      "+test=words",
      "+test=entries"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/wve_ref.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wve_func.sdc",
      "constraints/wve_shift.sdc"
    ]
  },
  "goal": {
    "figure": "write_loop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
