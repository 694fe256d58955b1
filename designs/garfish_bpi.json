{
  "top": "garfish_bpi",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/divsqrt_convert.sv",
    "rtl/tile/divsqrt_multiple.sv",
    "rtl/tile/divsqrt_select.sv",
    "rtl/tile/divsqrt_iteration.sv",
    "rtl/tile/divsqrt_round.sv",
    "rtl/tile/divsqrt_unpack.sv",
    "rtl/tile/fp32_divsqrt.sv",
    "rtl/tile/fma_compound_adder.sv",
    "rtl/tile/fma_add.sv",
    "rtl/tile/fma_align.sv",
    "rtl/tile/fma_csa.sv",
    "rtl/tile/fma_lzc.sv",
    "rtl/tile/fma_multiplier.sv",
    "rtl/tile/fma_round.sv",
    "rtl/tile/fp32_fma.sv",
    "rtl/tile/tile_operands.sv",
    "rtl/tile/tile_read_port.sv",
    "rtl/tile/tile_regfile.sv",
    "rtl/tile/tile_result.sv",
    "rtl/tile/tile_sequencer.sv",
    "rtl/tile/bpi_tile.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/counter_snapshot.sv",
    "rtl/top/dispatcher.sv",
    "rtl/top/fill_port.sv",
    "rtl/top/job_queue.sv",
    "rtl/top/job_spine.sv",
    "rtl/top/patch_ram.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/result_arbiter.sv",
    "rtl/top/result_collector.sv",
    "rtl/top/garfish_bpi.sv"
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
      "tb/garfish_bpi_tb.sv"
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
