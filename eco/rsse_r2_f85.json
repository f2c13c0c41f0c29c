{
  "top": "rsse",
  "files": [
    "build/rsse/r2/source/rtl/clock_gate.sv",
    "build/rsse/r2/source/rtl/sync_bit.sv",
    "build/rsse/r2/source/rtl/reset_sync.sv",
    "build/rsse/r2/source/rtl/rsse_sram.sv",
    "build/rsse/r2/source/rtl/rsse_input.sv",
    "build/rsse/r2/source/rtl/rsse_branch_hypothesis.sv",
    "build/rsse/r2/source/rtl/rsse_acs.sv",
    "build/rsse/r2/source/rtl/rsse_survivor.sv",
    "build/rsse/r2/source/rtl/rsse_trellis.sv",
    "build/rsse/r2/source/rtl/rsse_decision_writer.sv",
    "build/rsse/r2/source/rtl/rsse_sova.sv",
    "build/rsse/r2/source/rtl/rsse_traceback.sv",
    "build/rsse/r2/source/rtl/rsse_reorder.sv",
    "build/rsse/r2/source/rtl/rsse_flag_delay.sv",
    "build/rsse/r2/source/rtl/rsse_regbank.sv",
    "build/rsse/r2/source/rtl/rsse_tap_set.sv",
    "build/rsse/r2/source/rtl/rsse_stream_control.sv",
    "build/rsse/r2/source/rtl/rsse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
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
      "build/rsse/r2/source/tb/rsse_tb.sv"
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
      "+test=first_cycle +seed=6 +llr_sm_a=1",
      "+test=ahb +seed=7",
      "+test=reset_clk,reset_copy +seed=8",
      "+test=reset_ahb +seed=9",
      "+test=reset_both +seed=10 +llr_sm_a=1 +llr_sm_b=0",
      "+test=reset_random +seed=11 +verilator+rand+reset+2 +verilator+seed+5 +llr_sm_a=1",
      "+test=format +seed=12"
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
      "constraints/func_f85.sdc"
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
