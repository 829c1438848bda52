{
  "top": "tdp_top",
  "files": [
    "build/ecof/source/rtl/tdp_sram_512x32.v",
    "build/ecof/source/rtl/tdp_clock_gate.v",
    "build/ecof/source/rtl/tdp_reset_sync.v",
    "build/ecof/source/rtl/tdp_compander.v",
    "build/ecof/source/rtl/tdp_history.v",
    "build/ecof/source/rtl/tdp_median5.v",
    "build/ecof/source/rtl/tdp_lane.v",
    "build/ecof/source/rtl/tdp_filter.v",
    "build/ecof/source/rtl/tdp_peak.v",
    "build/ecof/source/rtl/tdp_cand_queue.v",
    "build/ecof/source/rtl/tdp_linker.v",
    "build/ecof/source/rtl/tdp_report.v",
    "build/ecof/source/rtl/tdp_regs.v",
    "build/ecof/source/rtl/tdp_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.1,
      "target_ns": 11.1
    },
    {
      "port": "cfg_clk",
      "period_ns": 22.2,
      "target_ns": 22.2
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdp_tb",
    "files": [
      "build/ecof/source/tb/tdp_model.sv",
      "build/ecof/source/tb/tdp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=registers",
      "+test=stalls",
      "+test=framing +history_collision",
      "+test=linker +tracks_step",
      "+test=overflow",
      "+test=commits",
      "+test=random +seed=1 +reset_event +pixel_release=2",
      "+test=random +seed=2 +pixel_release=1",
      "+test=compander",
      "+test=throughput +border"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ecof/source/tb/tdp_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "eco/r90/constraints/tdp_func.sdc"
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
