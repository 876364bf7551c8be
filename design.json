{
  "top": "conduit_dps",
  "files": [
    "rtl/dps_pkg.sv",
    "rtl/dps_scan_port.sv",
    "rtl/dps_sync.sv",
    "rtl/dps_reset_sync.sv",
    "rtl/dps_clock_gate.sv",
    "rtl/dps_clock_mux.sv",
    "rtl/dps_clock_inv.sv",
    "rtl/dps_clock_buf.sv",
    "rtl/dps_sram_2p_256x16.sv",
    "rtl/dps_sram_1p_64x64.sv",
    "rtl/dps_mbist_collar.sv",
    "rtl/dps_clocking.sv",
    "rtl/dps_reset.sv",
    "rtl/dps_rx_link.sv",
    "rtl/dps_elastic_buffer.sv",
    "rtl/dps_aligner.sv",
    "rtl/dps_selector.sv",
    "rtl/dps_selector_bank.sv",
    "rtl/dps_formatter.sv",
    "rtl/dps_monitor.sv",
    "rtl/dps_mbist.sv",
    "rtl/dps_spi_slave.sv",
    "rtl/dps_registers.sv",
    "rtl/dps_core.sv",
    "rtl/conduit_dps.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "rxa_clk", "period_ns": 14.28, "target_ns": 14.28},
    {"port": "rxb_clk", "period_ns": 14.28, "target_ns": 14.28}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dps_tb",
    "files": ["tb/dps_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/workload_plan.hex", "tests/cases/workload_expect.hex", "tests/cases/workload_counts.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=monitor", "+test=skew", "+test=framepulse", "+test=relock", "+test=errors",
                 "+test=deadplane", "+test=resets", "+test=latency", "+test=bist"]
  },
  "spec": "doc/plan.rst",
  "model": "model/dps_model.py",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
