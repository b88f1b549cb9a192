{
  "top": "kingklip_rxq",
  "files": [
    "rtl/rxq_pkg.sv",
    "rtl/rxq_sync.sv",
    "rtl/rxq_reset_sync.sv",
    "rtl/rxq_clock_gate.sv",
    "rtl/rxq_sram_256x128.sv",
    "rtl/rxq_sram_256x64.sv",
    "rtl/rxq_sram_256x32.sv",
    "rtl/rxq_sram_32x46.sv",
    "rtl/rxq_doorbell.sv",
    "rtl/rxq_ingress.sv",
    "rtl/rxq_classifier.sv",
    "rtl/rxq_config.sv",
    "rtl/rxq_ring_manager.sv",
    "rtl/rxq_scheduler.sv",
    "rtl/rxq_desc_lane.sv",
    "rtl/rxq_desc_cache.sv",
    "rtl/rxq_writeback.sv",
    "rtl/kingklip_rxq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pcie_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pcie_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kingklip_rxq_tb",
    "files": [
      "tb/rxq_tb_pkg.sv",
      "tb/rxq_host_memory.sv",
      "tb/rxq_meta_source.sv",
      "tb/rxq_dma_engine.sv",
      "tb/rxq_fetch_responder.sv",
      "tb/rxq_ack_generator.sv",
      "tb/rxq_doorbell_driver.sv",
      "tb/rxq_ref_model.sv",
      "tb/kingklip_rxq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=busy_queue",
      "+test=latency",
      "+test=resets",
      "+test=backpressure",
      "+test=slots",
      "+test=doorbells",
      "+test=reassign",
      "+test=writeback",
      "+test=config",
      "+test=queues"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rxq_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kingklip_rxq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
