{
  "top": "osc_degree",
  "files": [
    "rtl/osc_pkg.sv",
    "rtl/lib/clock_divider.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/degree/degree_regs.sv",
    "rtl/degree/hdlc_destuffer.sv",
    "rtl/degree/hdlc_rx.sv",
    "rtl/degree/hdlc_tx.sv",
    "rtl/degree/osc_degree.sv",
    "rtl/degree/rx_buffer.sv",
    "rtl/degree/rx_framer.sv",
    "rtl/degree/rx_overhead.sv",
    "rtl/degree/span_timer.sv",
    "rtl/degree/tx_buffer.sv",
    "rtl/degree/tx_framer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pointsman_osc_tb",
    "files": [
      "rtl/top/axil_slave.sv",
      "rtl/top/host_in_port.sv",
      "rtl/top/host_out_port.sv",
      "rtl/top/jtag_tap.sv",
      "rtl/top/mbist_ctrl.sv",
      "rtl/top/osc_switch.sv",
      "rtl/top/pointsman_osc.sv",
      "rtl/top/queue_manager.sv",
      "rtl/top/reg_bus.sv",
      "rtl/top/reset_ctrl.sv",
      "rtl/top/switch_bank_scheduler.sv",
      "rtl/top/switch_beat_fifo.sv",
      "rtl/top/switch_cell_writer.sv",
      "rtl/top/switch_egress.sv",
      "rtl/top/switch_host_pins.sv",
      "rtl/top/switch_ingress.sv",
      "rtl/top/switch_regs.sv",
      "rtl/top/top_regs.sv",
      "model/hdlc_model_pkg.sv",
      "model/line_model_pkg.sv",
      "model/switch_model_pkg.sv",
      "tb/osc_bench_pkg.sv",
      "tb/pointsman_osc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_degree1",
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=hdlc +seed=3",
      "+test=switch +seed=4",
      "+test=leak +seed=5",
      "+test=txpool +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=regs +seed=8",
      "+test=tap_bist +seed=9",
      "+test=dcc +seed=10",
      "+test=flood +seed=11",
      "+test=dcc_long +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": [
    "model/hdlc_model_pkg.sv",
    "model/line_model_pkg.sv",
    "model/switch_model_pkg.sv"
  ],
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/osc_degree.tcl",
    "sdc": [
      "constraints/osc_degree.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
