{
  "top": "ctx_cache",
  "files": [
    "build/rev2/rtl/acquire_port.sv",
    "build/rev2/rtl/clock_gate.sv",
    "build/rev2/rtl/context_bank.sv",
    "build/rev2/rtl/engine_order.sv",
    "build/rev2/rtl/control_regs.sv",
    "build/rev2/rtl/ctx_cache.sv",
    "build/rev2/rtl/engine_read_port.sv",
    "build/rev2/rtl/engine_write_port.sv",
    "build/rev2/rtl/fetch_tracker.sv",
    "build/rev2/rtl/hint_arbiter.sv",
    "build/rev2/rtl/host_axi_master.sv",
    "build/rev2/rtl/read_crossbar.sv",
    "build/rev2/rtl/slot_controller.sv",
    "build/rev2/rtl/sram_128x64.sv",
    "build/rev2/rtl/sram_256x128.sv",
    "build/rev2/rtl/tag_lookup.sv",
    "build/rev2/rtl/write_crossbar.sv",
    "build/rev2/rtl/writeback_unit.sv"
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
      "build/rev2/tb/ctx_cache_tb_pkg.sv",
      "build/rev2/tb/host_memory.sv",
      "build/rev2/tb/engine_agent.sv",
      "build/rev2/tb/register_master.sv",
      "build/rev2/tb/hint_driver.sv",
      "build/rev2/tb/scoreboard.sv",
      "build/rev2/tb/ctx_cache_tb.sv"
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
      "+test=order",
      "+test=stray",
      "+test=host_error"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rev2/model/ctx_model.py",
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
