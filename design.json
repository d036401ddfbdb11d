{
  "top": "wpk",
  "files": [
    "rtl/wpk.sv",
    "rtl/wpk_apb_slave.sv",
    "rtl/wpk_attr_bank.sv",
    "rtl/wpk_clock_gate.sv",
    "rtl/wpk_close_queue.sv",
    "rtl/wpk_context_array.sv",
    "rtl/wpk_core_regs.sv",
    "rtl/wpk_front.sv",
    "rtl/wpk_launch.sv",
    "rtl/wpk_launch_queue.sv",
    "rtl/wpk_packer.sv",
    "rtl/wpk_quad_port.sv",
    "rtl/wpk_read_path.sv",
    "rtl/wpk_read_station.sv",
    "rtl/wpk_reset_sync.sv",
    "rtl/wpk_retire.sv",
    "rtl/wpk_setup_write.sv",
    "rtl/wpk_slot_allocator.sv",
    "rtl/wpk_sram_128x64.sv",
    "rtl/wpk_sram_256x128.sv",
    "rtl/wpk_sram_64x28.sv",
    "rtl/wpk_sync.sv",
    "rtl/wpk_view_constants.sv",
    "rtl/wpk_wave_map.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.892,
      "target_ns": 0.892
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wpk_tb",
    "files": [
      "tb/wpk_ref.sv",
      "tb/wpk_port_check.sv",
      "tb/wpk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_flag_at_acceptance.txt",
      "tests/cases/model_hold_at_mark.txt",
      "tests/cases/model_hold_without_written.txt",
      "tests/cases/model_three_event_update.txt"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ends",
      "+test=count",
      "+test=planes",
      "+test=readpath",
      "+test=evict",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=errors",
      "+test=mixed",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wpk_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/wpk_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
