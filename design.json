{
  "top": "tad_top",
  "files": [
    "rtl/tad_pkg.sv",
    "rtl/prim_clock_gating.sv",
    "rtl/prim_flop_2sync.sv",
    "rtl/prim_rst_sync.sv",
    "rtl/tad_ram_1r1w.sv",
    "rtl/tad_ram_1p.sv",
    "rtl/tad_blr.sv",
    "rtl/tad_tad.sv",
    "rtl/tad_dod.sv",
    "rtl/tad_dly.sv",
    "rtl/tad_part.sv",
    "rtl/tad_pair.sv",
    "rtl/tad_llrbuf.sv",
    "rtl/tad_evlog.sv",
    "rtl/tad_ring_node.sv",
    "rtl/tad_bridge.sv",
    "rtl/tad_rdmux.sv",
    "rtl/tad_regs.sv",
    "rtl/tad_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_ring_i",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tad_top_tb",
    "files": [
      "tb/tad_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dr01",
      "+test=dr02",
      "+test=dr03",
      "+test=dr05",
      "+test=dr06",
      "+test=dr07",
      "+test=resets",
      "+test=review",
      "+test=queue",
      "+test=windows",
      "+test=forced"
    ]
  },
  "spec": "doc/tad_top.rst",
  "model": "model/tad_model.py",
  "macros": [
    "tad_part",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tad_top/config.tcl",
    "sdc": [
      "constraints/tad_top.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
