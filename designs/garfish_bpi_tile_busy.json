{
  "top": "garfish_bpi",
  "files": [
    "build/garfish_bpi_tile_busy/sources/rtl/common/sync_2ff.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/common/clock_gate.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/divsqrt_convert.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/divsqrt_multiple.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/divsqrt_select.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/divsqrt_iteration.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/divsqrt_round.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/divsqrt_unpack.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/fp32_divsqrt.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/fma_compound_adder.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/fma_add.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/fma_align.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/fma_csa.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/fma_lzc.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/fma_multiplier.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/fma_round.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/fp32_fma.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/tile_operands.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/tile_read_port.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/tile_regfile.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/tile_result.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/tile_sequencer.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/tile/bpi_tile.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/top/apb_regs.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/top/counter_snapshot.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/top/dispatcher.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/top/fill_port.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/top/job_queue.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/top/job_spine.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/top/patch_ram.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/top/reset_sync.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/top/result_arbiter.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/top/result_collector.sv",
    "build/garfish_bpi_tile_busy/sources/rtl/top/garfish_bpi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "garfish_bpi_tb",
    "files": [
      "build/garfish_bpi_tile_busy/sources/tb/garfish_bpi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=backpressure",
      "+test=fill",
      "+test=mask",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=workload",
      "+test=latency",
      "+test=fairness",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpi.py",
  "macros": [
    "fakeram_256x64",
    "bpi_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/garfish_bpi/settings.sh",
    "sdc": [
      "constraints/garfish_bpi.sdc"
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
