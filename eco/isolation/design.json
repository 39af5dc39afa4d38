{
  "top": "slothbear_ldb",
  "files": [
    "build/slothbear_ldb_isolation/source/rtl/ldb_pkg.sv",
    "build/slothbear_ldb_isolation/source/rtl/ldb_clkgate.sv",
    "build/slothbear_ldb_isolation/source/rtl/ldb_sram_64x64.sv",
    "build/slothbear_ldb_isolation/source/rtl/ldb_stage.sv",
    "build/slothbear_ldb_isolation/source/rtl/ldb_presence.sv",
    "build/slothbear_ldb_isolation/source/rtl/ldb_ret.sv",
    "build/slothbear_ldb_isolation/source/rtl/ldb_readout.sv",
    "build/slothbear_ldb_isolation/source/rtl/ldb_sag.sv",
    "build/slothbear_ldb_isolation/source/rtl/ldb_req.sv",
    "build/slothbear_ldb_isolation/source/rtl/ldb_desc.sv",
    "build/slothbear_ldb_isolation/source/rtl/ldb_regs.sv",
    "build/slothbear_ldb_isolation/source/rtl/ldb_axil.sv",
    "build/slothbear_ldb_isolation/source/rtl/ldb_clkdiv.sv",
    "build/slothbear_ldb_isolation/source/rtl/slothbear_ldb.sv"
  ],
  "inc": [
    "build/slothbear_ldb_isolation/source/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "slothbear_ldb_tb",
    "files": [
      "model/ldb_ref_model.sv",
      "tb/ldb_tb_pkg.sv",
      "tb/slothbear_ldb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=late_returns",
      "+test=bypass",
      "+test=formats",
      "+test=window_rule",
      "+test=loop_boundaries",
      "+test=errors",
      "+test=registers",
      "+test=resets",
      "+test=idle",
      "+test=random_loops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldb_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slothbear_ldb/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_reads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "B. R. Rau, D. W. L. Yen, W. Yen, R. A. Towle, The Cydra 5 Departmental Supercomputer: Design Philosophies, Decisions, and Trade-offs"
    ]
  }
}
