{
  "top": "dalesman_rxl",
  "files": [
    "rtl/rxl_pkg.sv",
    "rtl/fakeregfile_128x64.sv",
    "rtl/rxl_sram_128x64.sv",
    "rtl/rxl_clock_gate.sv",
    "rtl/rxl_sync.sv",
    "rtl/rxl_reset_sync.sv",
    "rtl/rxl_prefix_adder.sv",
    "rtl/rxl_crc_term.sv",
    "rtl/rxl_intake.sv",
    "rtl/rxl_context_memory.sv",
    "rtl/rxl_decompressor.sv",
    "rtl/rxl_link_control.sv",
    "rtl/rxl_flit_receiver.sv",
    "rtl/rxl_round_robin.sv",
    "rtl/rxl_steering.sv",
    "rtl/rxl_queue_manager.sv",
    "rtl/rxl_queue_memory.sv",
    "rtl/rxl_staging_buffer.sv",
    "rtl/rxl_output_arbiter.sv",
    "rtl/rxl_credit_return.sv",
    "rtl/rxl_message_queue.sv",
    "rtl/rxl_register_port.sv",
    "rtl/rxl_register_link.sv",
    "rtl/dalesman_rxl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dalesman_rxl_tb",
    "files": [
      "tb/rxl_tb_pkg.sv",
      "tb/dalesman_rxl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors +seed=1",
      "+test=format +seed=2",
      "+test=contexts +seed=3",
      "+test=replay +seed=4",
      "+test=bridge +seed=5",
      "+test=registers +seed=6",
      "+test=link_reset +seed=7 +verilator+rand+reset+2",
      "+test=fabric_reset +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rxl_tb_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dalesman_rxl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}