{
  "top": "cowbell",
  "files": [
    "rtl/cowbell_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/clk_ctrl.sv",
    "rtl/regs.sv",
    "rtl/ring_node.sv",
    "rtl/splitter.sv",
    "rtl/die_queue.sv",
    "rtl/chan_arb.sv",
    "rtl/landing_port.sv",
    "rtl/landing.sv",
    "rtl/delivery.sv",
    "rtl/cowbell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cowbell_tb",
    "files": [
      "tb/cowbell_tb_pkg.sv",
      "tb/handshake_checker.sv",
      "tb/channel_sequencer.sv",
      "tb/channel_decoder.sv",
      "tb/ftl_driver.sv",
      "tb/stream_monitor.sv",
      "tb/ring_master.sv",
      "tb/cowbell_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency+bank_trickle+bank_pause+bank_stream+short_unit",
      "+test=core_reset+reset_access",
      "+test=ring_reset",
      "+test=backpressure+cpl_hold",
      "+test=errors",
      "+test=merge+pair_join",
      "+test=deadlock+pick_order+trackers+pick_cache+pick_queued+pick_retire",
      "+test=gated_reset+done_wait",
      "+test=mix +seed=1",
      "+test=mix +seed=2 +ctrl=4 +merge_idle=1"
    ],
    "defines": [
      "COWBELL_DIES=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/reference_model.svh",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
