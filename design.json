{
  "top": "hxe",
  "files": [
    "rtl/hxe_clock_gate.sv",
    "rtl/hxe_sync.sv",
    "rtl/hxe_reset_sync.sv",
    "rtl/hxe_sram_256x64.sv",
    "rtl/hxe_sram_256x128.sv",
    "rtl/hxe_sram_64x256.sv",
    "rtl/hxe_regfile_64x64.sv",
    "rtl/hxe_fab_if.sv",
    "rtl/hxe_cfg.sv",
    "rtl/hxe_walker.sv",
    "rtl/hxe_dedup.sv",
    "rtl/hxe_tracker.sv",
    "rtl/hxe_packer.sv",
    "rtl/hxe_link_fifo.sv",
    "rtl/hxe_link_if.sv",
    "rtl/hxe_unpacker.sv",
    "rtl/hxe_halo.sv",
    "rtl/hxe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_lnk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lnk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hxe_tb",
    "files": [
      "tb/hxe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single_peer",
      "+test=dedup",
      "+test=tracker",
      "+test=config",
      "+test=receive",
      "+test=backpressure",
      "+test=flush",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_lnk",
      "+test=reset_all"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hxe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hxe_func.sdc"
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
