{
  "top": "fms",
  "files": [
    "rtl/fms_pkg.sv",
    "rtl/fms_clock_gate.sv",
    "rtl/fms_sync.sv",
    "rtl/fms_reset_sync.sv",
    "rtl/fms_sram_2p.sv",
    "rtl/fms_timebase.sv",
    "rtl/fms_hash.sv",
    "rtl/fms_match.sv",
    "rtl/fms_update.sv",
    "rtl/fms_counter.sv",
    "rtl/fms_decide.sv",
    "rtl/fms_config.sv",
    "rtl/fms.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "tb_clk", "period_ns": 3.2, "target_ns": 3.2}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "tb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fms_tb",
    "files": ["model/fms_model.sv", "tb/fms_tb_pkg.sv", "tb/fms_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=reset_core,step_reset", "+test=reset_time,step_back", "+test=reset_interplay",
                 "+test=config,step_shift", "+test=flush", "+test=collide", "+test=wrap", "+test=aging,step_far",
                 "+test=dr1", "+test=testmode", "+test=starve,step_ages"]
  },
  "spec": "doc/spec.rst",
  "model": "model/fms_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fms_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Adaptive Development of Hash Functions in FPGA-Based Network Routers"]}
}
