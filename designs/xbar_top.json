{
  "top": "xbar_top",
  "files": [
    "rtl/lib/xbar_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/lockup_latch.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/scan_phase_delay.sv",
    "rtl/tile/link_register.sv",
    "rtl/tile/link_buffer.sv",
    "rtl/tile/middle_buffer.sv",
    "rtl/tile/egress_buffer.sv",
    "rtl/tile/cell_builder.sv",
    "rtl/tile/ingress_switch.sv",
    "rtl/tile/link_ports.sv",
    "rtl/tile/middle_allocator.sv",
    "rtl/tile/middle_crossbar.sv",
    "rtl/tile/egress_switch.sv",
    "rtl/tile/reassembly.sv",
    "rtl/tile/tile_config.sv",
    "rtl/tile/xbar_tile.sv",
    "rtl/top/spine_stage.sv",
    "rtl/top/axil_slave.sv",
    "rtl/top/config_bridge.sv",
    "rtl/top/scan_stagger.sv",
    "rtl/top/xbar_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_top_tb",
    "files": [
      "tb/xbar_tb_pkg.sv",
      "tb/xbar_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=routes",
      "+test=workload",
      "+test=takes",
      "+test=force",
      "+test=stall,credits",
      "+test=disable",
      "+test=axil",
      "+test=resets",
      "+test=conflict",
      "+test=pressure",
      "+test=contention",
      "+test=shared,reset_ports"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/xbar_model.py",
  "macros": [
    "xbar_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/xbar_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_output_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
