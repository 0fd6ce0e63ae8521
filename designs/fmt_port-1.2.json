{
  "top": "fmt_port",
  "files": [
    "build/1.2/rtl/squilla_pkg.sv",
    "build/1.2/rtl/clock_gate.sv",
    "build/1.2/rtl/reset_sync.sv",
    "build/1.2/rtl/sync_bit.sv",
    "build/1.2/rtl/root_gate_ctrl.sv",
    "build/1.2/rtl/sym_table.sv",
    "build/1.2/rtl/link_rx.sv",
    "build/1.2/rtl/vec_fifo.sv",
    "build/1.2/rtl/port_cfg.sv",
    "build/1.2/rtl/port_ctrl.sv",
    "build/1.2/rtl/os_insert.sv",
    "build/1.2/rtl/encoder.sv",
    "build/1.2/rtl/deskew.sv",
    "build/1.2/rtl/fmt_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "port_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "squilla_tb",
    "files": [
      "build/1.2/rtl/clock_divider.sv",
      "build/1.2/rtl/vec_mem.sv",
      "build/1.2/rtl/axi_slave.sv",
      "build/1.2/rtl/reg_file.sv",
      "build/1.2/rtl/cfg_stage.sv",
      "build/1.2/rtl/stream_loader.sv",
      "build/1.2/rtl/seq_context.sv",
      "build/1.2/rtl/squilla_fmt.sv",
      "build/1.2/model/squilla_model.sv",
      "build/1.2/tb/squilla_scoreboard.sv",
      "build/1.2/tb/squilla_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=mode128",
      "+test=restart",
      "+test=idle",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=handshake",
      "+test=review",
      "+test=conflicts",
      "+test=testmode",
      "+test=underrun",
      "+test=underrun128"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fmt_port-1.2/config.mk",
    "sdc": [
      "constraints/fmt_port.sdc"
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
