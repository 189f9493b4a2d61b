{
  "top": "epf",
  "files": [
    "build/metal/rtl/epf_pkg.sv",
    "build/metal/rtl/epf_sync.sv",
    "build/metal/rtl/epf_clock_mux.sv",
    "build/metal/rtl/epf_clock_gate.sv",
    "build/metal/rtl/epf_vlan_ram.sv",
    "build/metal/rtl/epf_sh_ram.sv",
    "build/metal/rtl/epf_ingress.sv",
    "build/metal/rtl/epf_replay_queue.sv",
    "build/metal/rtl/epf_scheduler.sv",
    "build/metal/rtl/epf_bank.sv",
    "build/metal/rtl/epf_read_crossbar.sv",
    "build/metal/rtl/epf_reorder_buffer.sv",
    "build/metal/rtl/epf_egress.sv",
    "build/metal/rtl/epf_config.sv",
    "build/metal/rtl/epf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "build/metal/model/fakeram7_256x256.sv",
      "build/metal/model/fakeram7_256x32.sv",
      "build/metal/model/epf_ref.sv",
      "build/metal/tb/epf_tb.sv"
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
      "+test=block +then=block_order",
      "+test=routed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/model/epf_ref.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/epf.sdc"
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