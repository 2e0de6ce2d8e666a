{
  "top": "udf_top",
  "files": [
    "rtl/udf_rs_pkg.sv",
    "rtl/udf_port.sv",
    "rtl/udf_delin.sv",
    "rtl/udf_delin_corr.sv",
    "rtl/udf_grant_queue.sv",
    "rtl/udf_descr.sv",
    "rtl/udf_compact.sv",
    "rtl/udf_rsdec.sv",
    "rtl/udf_rs_syndrome.sv",
    "rtl/udf_rs_solver.sv",
    "rtl/udf_rs_chien.sv",
    "rtl/udf_rs_forney.sv",
    "rtl/udf_gf_mul.sv",
    "rtl/udf_gf_inv.sv",
    "rtl/udf_sram_cwbuf.sv",
    "rtl/udf_parse.sv",
    "rtl/udf_parse_walk.sv",
    "rtl/udf_parse_decode.sv",
    "rtl/udf_hec.sv",
    "rtl/udf_prof.sv",
    "rtl/udf_sram_prof.sv",
    "rtl/udf_icg.sv",
    "rtl/udf_top.sv",
    "rtl/udf_cfg_if.sv",
    "rtl/udf_regs.sv",
    "rtl/udf_gnt.sv",
    "rtl/udf_time.sv",
    "rtl/udf_stitch.sv",
    "rtl/udf_recent.sv",
    "rtl/udf_ctx.sv",
    "rtl/udf_egress.sv",
    "rtl/udf_bdesc.sv",
    "rtl/udf_sram_store.sv",
    "rtl/udf_sram_ctx.sv",
    "rtl/udf_sync.sv",
    "rtl/udf_rst_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "udf_tb",
    "files": [
      "tb/udf_tb_case.sv",
      "tb/udf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=shortest",
      "+test=layouts",
      "+test=loss",
      "+test=frames",
      "+test=backpressure",
      "+test=ringfull",
      "+test=gaps +seed=1",
      "+test=gaps +case=layouts +seed=3",
      "+test=resets +seed=1",
      "+test=regs +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/udf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "udf_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/udf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
