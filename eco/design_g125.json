{
  "top": "epf",
  "files": [
    "build/g125/src/rtl/epf_pkg.sv",
    "build/g125/src/rtl/epf_sync.sv",
    "build/g125/src/rtl/epf_clock_mux.sv",
    "build/g125/src/rtl/epf_clock_gate.sv",
    "build/g125/src/rtl/epf_vlan_ram.sv",
    "build/g125/src/rtl/epf_sh_ram.sv",
    "build/g125/src/rtl/epf_ingress.sv",
    "build/g125/src/rtl/epf_replay_queue.sv",
    "build/g125/src/rtl/epf_scheduler.sv",
    "build/g125/src/rtl/epf_bank.sv",
    "build/g125/src/rtl/epf_read_crossbar.sv",
    "build/g125/src/rtl/epf_reorder_buffer.sv",
    "build/g125/src/rtl/epf_egress.sv",
    "build/g125/src/rtl/epf_config.sv",
    "build/g125/src/rtl/epf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "epf_tb",
    "files": [
      "build/g125/src/model/fakeram7_256x256.sv",
      "build/g125/src/model/fakeram7_256x32.sv",
      "build/g125/src/model/epf_ref.sv",
      "build/g125/src/tb/epf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=virus",
      "+test=onebank",
      "+test=backpressure",
      "+test=config",
      "+test=ordering",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=block",
      "+test=block_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/g125/src/model/epf_ref.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/g125/config.mk",
    "sdc": [
      "constraints/epf_g125.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
