{
  "top": "dcx_head",
  "files": [
    "rtl/dcx_pkg.sv",
    "rtl/dcx_bank_sched.sv",
    "rtl/dcx_bist.sv",
    "rtl/dcx_blend_layer.sv",
    "rtl/dcx_blender.sv",
    "rtl/dcx_clock_gate.sv",
    "rtl/dcx_head.sv",
    "rtl/dcx_head_aon.sv",
    "rtl/dcx_head_core.sv",
    "rtl/dcx_head_regs.sv",
    "rtl/dcx_head_stats.sv",
    "rtl/dcx_output_crc.sv",
    "rtl/dcx_ram_sp256x128.sv",
    "rtl/dcx_reset_sync.sv",
    "rtl/dcx_ring_node.sv",
    "rtl/dcx_slot_ctrl.sv",
    "rtl/dcx_slot_reader.sv",
    "rtl/dcx_slot_window.sv",
    "rtl/dcx_sync.sv",
    "rtl/dcx_timing_gen.sv",
    "rtl/dcx_write_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dcx_tb",
    "files": [
      "rtl/amalfi_dcx.sv",
      "rtl/dcx_arbiter.sv",
      "rtl/dcx_credit.sv",
      "rtl/dcx_ingress.sv",
      "rtl/dcx_owner.sv",
      "rtl/dcx_ram_tp64x64.sv",
      "rtl/dcx_top_regs.sv",
      "rtl/dcx_xbar_slice.sv",
      "model/dcx_model_pkg.sv",
      "tb/dcx_fetch_settings.sv",
      "tb/dcx_watchdog.sv",
      "tb/dcx_fetch_engine.sv",
      "tb/dcx_credit_monitor.sv",
      "tb/dcx_display_checker.sv",
      "tb/dcx_ring_master.sv",
      "tb/dcx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_head0",
    "plusargs": [
      "+test=full_load",
      "+test=idle",
      "+test=partial",
      "+test=four_planes",
      "+test=handover",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=bist",
      "+test=regs",
      "+test=arbiter",
      "+test=protocol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcx_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcx_head/setup.tcl",
    "sdc": [
      "constraints/dcx_head.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_head_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
