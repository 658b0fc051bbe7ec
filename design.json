{
  "top": "souris_dmr",
  "files": [
    "rtl/dmr_pkg.sv",
    "rtl/lib/dmr_clock_gate.sv",
    "rtl/tile/dmr_tile_pkg.sv",
    "rtl/tile/dmr_col_transform.sv",
    "rtl/tile/dmr_row_window.sv",
    "rtl/tile/dmr_carry_save.sv",
    "rtl/tile/dmr_row_transform.sv",
    "rtl/tile/dmr_magnitude.sv",
    "rtl/tile/dmr_peak.sv",
    "rtl/tile/dmr_block_accum.sv",
    "rtl/tile/dmr_corrector.sv",
    "rtl/tile/dmr_blend.sv",
    "rtl/tile/dmr_tile.sv",
    "rtl/lib/dmr_sram_256x64.sv",
    "rtl/lib/dmr_sram_256x32.sv",
    "rtl/lib/dmr_regfile_128x64.sv",
    "rtl/top/dmr_reset.sv",
    "rtl/top/dmr_registers.sv",
    "rtl/top/dmr_settings.sv",
    "rtl/top/dmr_stream_in.sv",
    "rtl/top/dmr_bank.sv",
    "rtl/top/dmr_feed.sv",
    "rtl/top/dmr_conf_store.sv",
    "rtl/top/dmr_output.sv",
    "rtl/top/souris_dmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "souris_dmr_tb",
    "files": [
      "tb/dmr_bench_pkg.sv",
      "tb/souris_dmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=bubbles +seed=2",
      "+test=shapes",
      "+test=flat",
      "+test=blockrows",
      "+test=defaults +seed=1",
      "+test=reset_core +seed=3",
      "+test=reset_axil +seed=4",
      "+test=reset_both +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_source",
      "+test=axil +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "dmr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/souris_dmr.func.sdc"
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
