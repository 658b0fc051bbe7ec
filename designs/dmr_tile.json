{
  "top": "dmr_tile",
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
    "rtl/tile/dmr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "souris_dmr_tb",
    "files": [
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
      "rtl/top/souris_dmr.sv",
      "tb/dmr_bench_pkg.sv",
      "tb/souris_dmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
      "+test=axil +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/dmr_tile.func.sdc"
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
