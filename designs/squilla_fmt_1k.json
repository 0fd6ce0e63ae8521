{
  "top": "squilla_fmt_1k",
  "defines": ["SQUILLA_FMT_1K"],
  "files": [
    "rtl/squilla_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_divider.sv",
    "rtl/root_gate_ctrl.sv",
    "rtl/vec_mem.sv",
    "rtl/sym_table.sv",
    "rtl/link_rx.sv",
    "rtl/vec_fifo.sv",
    "rtl/port_cfg.sv",
    "rtl/port_ctrl.sv",
    "rtl/os_insert.sv",
    "rtl/encoder.sv",
    "rtl/deskew.sv",
    "rtl/fmt_port.sv",
    "rtl/axi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/cfg_stage.sv",
    "rtl/stream_loader.sv",
    "rtl/seq_context.sv",
    "rtl/squilla_fmt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "port_clk0", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "port_clk1", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "port_clk2", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "port_clk3", "period_ns": 8.695, "target_ns": 8.695}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "squilla_tb", "defines": ["SQUILLA_FMT_1K"],
            "files": ["model/squilla_model.sv", "tb/squilla_scoreboard.sv", "tb/squilla_tb.sv"],
            "inc": [], "data": [], "seconds": 20,
            "plusargs": ["+test=workload", "+test=mode128", "+test=restart", "+test=idle",
                         "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
                         "+test=handshake", "+test=review", "+test=conflicts",
                         "+test=testmode", "+test=reinit",
                         "+test=underrun", "+test=underrun128"]},
  "spec": "doc/spec.rst",
  "model": "model/squilla_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "fmt_port"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/squilla_fmt_1k/config.mk", "sdc": ["constraints/squilla_fmt.sdc"]},
  "goal": {"figure": "bench_lane_gbps", "claimed": 4.6},
  "lineage": {"kind": "own", "documents": []}
}
