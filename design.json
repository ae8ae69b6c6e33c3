{
  "top": "mtu",
  "files": [
    "rtl/mtu_pkg.sv",
    "rtl/mtu_sram_256x64.sv",
    "rtl/mtu_sram_256x128.sv",
    "rtl/mtu_clock_gate.sv",
    "rtl/mtu_sync.sv",
    "rtl/mtu_sample.sv",
    "rtl/mtu_clock_reset.sv",
    "rtl/mtu_intake.sv",
    "rtl/mtu_translate.sv",
    "rtl/mtu_miss_merge.sv",
    "rtl/mtu_prefetch.sv",
    "rtl/mtu_scoreboard.sv",
    "rtl/mtu_payload.sv",
    "rtl/mtu_registers_ahb.sv",
    "rtl/mtu_registers_core.sv",
    "rtl/mtu_registers.sv",
    "rtl/mtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtu_tb",
    "files": ["tb/mtu_tb_l2.sv", "tb/mtu_tb_walker.sv", "tb/mtu_tb_ahb.sv", "tb/mtu_tb_payload.sv", "tb/mtu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=merge +seed=3",
      "+test=faults +seed=4",
      "+test=backpressure +seed=5",
      "+test=core_reset +seed=6",
      "+test=fabric_reset +seed=7 +power_up=core_first",
      "+test=registers",
      "+test=invalidate +seed=9",
      "+test=payload +seed=10",
      "+test=model_cases +seed=11",
      "+test=backpressure +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mtu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/mtu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_meshlets_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
