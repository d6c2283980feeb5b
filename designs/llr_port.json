{
  "top": "llr_port",
  "files": [
    "rtl/llr_pkg.sv",
    "rtl/llr_ack_coalescer.sv",
    "rtl/llr_bitmap_ram.sv",
    "rtl/llr_cfg_port.sv",
    "rtl/llr_clock_gate.sv",
    "rtl/llr_ctl_crc.sv",
    "rtl/llr_ctl_decoder.sv",
    "rtl/llr_ctl_encoder.sv",
    "rtl/llr_gap_scanner.sv",
    "rtl/llr_gap_timers.sv",
    "rtl/llr_index_ram.sv",
    "rtl/llr_link_ctrl.sv",
    "rtl/llr_pcs_crossing.sv",
    "rtl/llr_port.sv",
    "rtl/llr_port_regs.sv",
    "rtl/llr_replay_fifo.sv",
    "rtl/llr_reset_sync.sv",
    "rtl/llr_retransmit_scheduler.sv",
    "rtl/llr_rx_bitmap_port.sv",
    "rtl/llr_rx_path.sv",
    "rtl/llr_rx_tracker.sv",
    "rtl/llr_sw_rx_fifo.sv",
    "rtl/llr_sync2.sv",
    "rtl/llr_tx_index.sv",
    "rtl/llr_tx_mux.sv",
    "rtl/llr_tx_sequencer.sv",
    "rtl/llr_tx_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pcs_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pcs_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llr_tb",
    "files": [
      "rtl/llr_bank_ctrl.sv",
      "rtl/llr_bank_ram.sv",
      "rtl/llr_cfg_decoder.sv",
      "rtl/llr_cfg_stage.sv",
      "rtl/llr_pcs_stage.sv",
      "rtl/llr_store_link.sv",
      "rtl/llr_top.sv",
      "tb/llr_tb_pkg.sv",
      "tb/llr_tb.sv",
      "tb/llr_tb_channel.sv",
      "tb/llr_tb_peer.sv",
      "tb/llr_tb_scoreboard.sv",
      "tb/llr_tb_sink.sv",
      "tb/llr_tb_source.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=smoke +then=ack_fast",
      "+test=workload",
      "+test=config +then=cfg_held",
      "+test=reset_core +then=ctl_stream",
      "+test=reset_pcs",
      "+test=dr_loss +then=nack_window",
      "+test=dr_ctl +then=ctl_burst",
      "+test=dr_init",
      "+test=dr_ring",
      "+test=dr_dup",
      "+test=dr_replay +then=replay_gap",
      "+test=dr_cut +then=nack_queue"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/llr_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/llr_port.tcl",
    "sdc": [
      "constraints/llr_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_beats_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
