{
  "top": "wve",
  "files": [
    "build/eco/src/rtl/wve_sync.v",
    "build/eco/src/rtl/wve_reset_sync.v",
    "build/eco/src/rtl/wve_clock_gate.v",
    "build/eco/src/rtl/wve_sram_256x32.v",
    "build/eco/src/rtl/wve_sram_1024x8.v",
    "build/eco/src/rtl/wve_lbuf.v",
    "build/eco/src/rtl/wve_encoder_word.v",
    "build/eco/src/rtl/wve_encoder.v",
    "build/eco/src/rtl/wve_lane.v",
    "build/eco/src/rtl/wve_lane_ctrl.v",
    "build/eco/src/rtl/wve_pulse_gather.v",
    "build/eco/src/rtl/wve_entry_table.v",
    "build/eco/src/rtl/wve_host_wr.v",
    "build/eco/src/rtl/wve_host_rd.v",
    "build/eco/src/rtl/wve_sched.v",
    "build/eco/src/rtl/wve_region.v",
    "build/eco/src/rtl/wve_fail_log.v",
    "build/eco/src/rtl/wve_regs.v",
    "build/eco/src/rtl/wve_ahb.v",
    "build/eco/src/rtl/wve.v"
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
      "build/eco/src/tb/wve_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reads",
      "+test=cancel +then=late_cancel",
      "+test=ordering",
      "+test=storm +then=late_storm",
      "+test=limits",
      "+test=resets",
      "+test=registers +then=equal_cost",
      "+test=mixed +seed=11 +rd_lat=8 +pulse_time=40",
      "+test=mixed +seed=23 +rd_lat=2 +pulse_time=20",
      "+test=words",
      "+test=entries"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/wve_ref.py",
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
