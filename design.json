{
  "top": "iasi_scr",
  "files": [
    "rtl/scr_clock_gate.sv",
    "rtl/scr_sync.sv",
    "rtl/scr_reset_sync.sv",
    "rtl/scr_ram_key.sv",
    "rtl/scr_ram_rate.sv",
    "rtl/scr_ram_meter.sv",
    "rtl/scr_ram_context.sv",
    "rtl/scr_ram_queue.sv",
    "rtl/scr_intake.sv",
    "rtl/scr_key_store.sv",
    "rtl/scr_meter.sv",
    "rtl/scr_siphash.sv",
    "rtl/scr_context_ring.sv",
    "rtl/scr_reply.sv",
    "rtl/scr_validator.sv",
    "rtl/scr_filter.sv",
    "rtl/scr_install_queue.sv",
    "rtl/scr_ring_node.sv",
    "rtl/scr_regs.sv",
    "rtl/iasi_scr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iasi_scr_tb",
    "files": [
      "tb/scr_tb_pkg.sv",
      "tb/scr_tb_model.sv",
      "tb/scr_tb_if.sv",
      "tb/scr_tb_checks.sv",
      "tb/scr_tb_ring.sv",
      "tb/scr_tb_player.sv",
      "tb/scr_tb_traffic.sv",
      "tb/scr_tb_runs.sv",
      "tb/scr_tb_resets.sv",
      "tb/scr_tb_hazards.sv",
      "tb/iasi_scr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=meter",
      "+test=filter",
      "+test=epoch",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=hazards"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iasi_scr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
