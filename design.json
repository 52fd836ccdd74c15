{
  "top": "ctx_cache",
  "files": [
    "rtl/acquire_port.sv",
    "rtl/clock_gate.sv",
    "rtl/context_bank.sv",
    "rtl/engine_order.sv",
    "rtl/control_regs.sv",
    "rtl/ctx_cache.sv",
    "rtl/engine_read_port.sv",
    "rtl/engine_write_port.sv",
    "rtl/fetch_tracker.sv",
    "rtl/hint_arbiter.sv",
    "rtl/host_axi_master.sv",
    "rtl/read_crossbar.sv",
    "rtl/slot_controller.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/tag_lookup.sv",
    "rtl/write_crossbar.sv",
    "rtl/writeback_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ctx_cache_tb",
    "files": [
      "tb/ctx_cache_tb_pkg.sv",
      "tb/host_memory.sv",
      "tb/engine_agent.sv",
      "tb/register_master.sv",
      "tb/hint_driver.sv",
      "tb/scoreboard.sv",
      "tb/ctx_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=evict",
      "+test=errors",
      "+test=saturate",
      "+test=review",
      "+test=newcases",
      "+test=resets",
      "+test=registers",
      "+test=workload",
      "+test=order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ctx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ctx_cache_func.sdc"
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
