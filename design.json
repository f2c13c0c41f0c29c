{
  "top": "rsse",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/rsse_sram.sv",
    "rtl/rsse_input.sv",
    "rtl/rsse_branch_hypothesis.sv",
    "rtl/rsse_acs.sv",
    "rtl/rsse_survivor.sv",
    "rtl/rsse_trellis.sv",
    "rtl/rsse_decision_writer.sv",
    "rtl/rsse_sova.sv",
    "rtl/rsse_traceback.sv",
    "rtl/rsse_reorder.sv",
    "rtl/rsse_flag_delay.sv",
    "rtl/rsse_regbank.sv",
    "rtl/rsse_tap_set.sv",
    "rtl/rsse_stream_control.sv",
    "rtl/rsse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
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
    "top": "rsse_tb",
    "files": [
      "tb/rsse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps,copy_window +seed=2",
      "+test=apply +seed=3",
      "+test=gap_hazards,apply_start,apply_gap,apply_enable,late_wdata,scan_hold +seed=4",
      "+test=cases +seed=5",
      "+test=first_cycle +seed=6",
      "+test=ahb +seed=7",
      "+test=reset_clk,reset_copy +seed=8",
      "+test=reset_ahb +seed=9",
      "+test=reset_both +seed=10",
      "+test=reset_random +seed=11 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=stop +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsse_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
