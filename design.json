{
  "top": "prospero_chip",
  "files": [
    "rtl/prospero_pkg.sv",
    "rtl/crc16_pkg.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_delay.sv",
    "rtl/clock_switch.sv",
    "rtl/clock_groups.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/pointer_search.sv",
    "rtl/slot_timer.sv",
    "rtl/port_rx.sv",
    "rtl/port_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/csr.sv",
    "rtl/route_lookup.sv",
    "rtl/request_tracker.sv",
    "rtl/replay_store.sv",
    "rtl/slot_reader.sv",
    "rtl/replay_engine.sv",
    "rtl/health_monitor.sv",
    "rtl/dup_filter.sv",
    "rtl/egress_queue.sv",
    "rtl/host_merge.sv",
    "rtl/host_ingress.sv",
    "rtl/plane_ingress.sv",
    "rtl/rpm_core.sv",
    "rtl/prospero_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "scan_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prospero_tb",
    "files": [
      "tb/prospero_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=duplicates",
      "+test=ordering",
      "+test=health",
      "+test=errors",
      "+test=registers", "+test=staging", "+test=refill", "+test=failover", "+test=sweeps",
      "+test=quietprobe"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_cycles_per_byte",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
