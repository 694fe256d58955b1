{
  "top": "bpi_tile",
  "files": [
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
    "rtl/tile/bpi_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "tile_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "garfish_bpi_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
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
      "rtl/top/garfish_bpi.sv",
      "tb/garfish_bpi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_tile[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpi_tile/settings.sh",
    "sdc": [
      "constraints/bpi_tile.sdc"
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
