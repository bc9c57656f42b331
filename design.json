{
  "top": "nilgiri_xc",
  "files": [
    "rtl/xc_sync_bit.sv",
    "rtl/xc_reset_sync.sv",
    "rtl/xc_clock_gate.sv",
    "rtl/xc_clock_root.sv",
    "rtl/xc_clock_test_mux.sv",
    "rtl/xc_clock_mux_side.sv",
    "rtl/xc_clock_mux.sv",
    "rtl/xc_clock_control.sv",
    "rtl/xc_rx_port.sv",
    "rtl/xc_crossbar.sv",
    "rtl/xc_tx_port.sv",
    "rtl/xc_counter.sv",
    "rtl/xc_reg_member_enable.sv",
    "rtl/xc_reg_bank.sv",
    "rtl/xc_ring_node.sv",
    "rtl/xc_ram_290x256.sv",
    "rtl/xc_member_buffer.sv",
    "rtl/xc_member_idle_count.sv",
    "rtl/xc_member_monitor.sv",
    "rtl/xc_member_read.sv",
    "rtl/xc_member_write.sv",
    "rtl/xc_member.sv",
    "rtl/xc_group_context.sv",
    "rtl/xc_group_aligner.sv",
    "rtl/xc_egress.sv",
    "rtl/nilgiri_xc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pll_a", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "clk_pll_b", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_ring", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "clk_scan", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "nilgiri_xc_tb",
    "files": ["tb/nilgiri_xc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=mode_b", "+test=crossbar", "+test=align", "+test=align_hold",
                 "+test=fill", "+test=resets", "+test=ring", "+test=enable", "+test=resets +mode=b",
                 "+test=overhead", "+test=mf_length"]
  },
  "spec": "doc/interface.rst",
  "model": "model/nilgiri_xc_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func_a.sdc"]},
  "goal": {"figure": "bench_blocks_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
