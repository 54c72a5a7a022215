{
  "top": "tad_part",
  "files": [
    "rtl/tad_pkg.sv",
    "rtl/prim_clock_gating.sv",
    "rtl/tad_ram_1r1w.sv",
    "rtl/tad_blr.sv",
    "rtl/tad_tad.sv",
    "rtl/tad_dod.sv",
    "rtl/tad_dly.sv",
    "rtl/tad_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_i", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_ni", "active": "low", "sync": true},
  "bench": {
    "top": "tad_part_tb",
    "files": ["tb/tad_part_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=loop", "+test=fill", "+test=detect", "+test=fir",
                 "+test=reset", "+test=settings"]
  },
  "spec": "doc/tad_part.rst",
  "model": "model/tad_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/tad_part/config.tcl", "sdc": ["constraints/tad_part.sdc"]},
  "goal": {"figure": "throughput_gsps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
