{
  "top": "cre_link",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/cre_link.sv",
    "rtl/cre_desc_queue.sv",
    "rtl/cre_issue.sv",
    "rtl/cre_link_csr.sv",
    "rtl/cre_rx_port.sv",
    "rtl/cre_seq_read_ahead.sv",
    "rtl/cre_sequencer.sv",
    "rtl/cre_tx_port.sv",
    "rtl/cre_sram_128x64.sv",
    "rtl/cre_crc32_flit.sv",
    "rtl/cre_send_queue.sv",
    "rtl/cre_sram_64x256.sv",
    "rtl/cre_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cre_tb",
    "files": [
      "rtl/cre.sv",
      "rtl/cre_axi_manager.sv",
      "rtl/cre_lane.sv",
      "rtl/cre_monitor_if.sv",
      "rtl/cre_reg_bridge.sv",
      "rtl/cre_reg_node.sv",
      "rtl/cre_top_csr.sv",
      "rtl/cre_axi_read_station.sv",
      "rtl/cre_axi_request.sv",
      "rtl/cre_axi_write_station.sv",
      "rtl/cre_fp32_add.sv",
      "rtl/cre_lane_skid.sv",
      "rtl/cre_lane_staging.sv",
      "rtl/cre_sync2.sv",
      "rtl/cre_reg_parser.sv",
      "rtl/cre_clock_gate.sv",
      "rtl/cre_sram_256x64.sv",
      "macros/cre_monitor_stim_pkg.sv",
      "macros/droop_temp_monitor.sv",
      "macros/fakeram_256x64.v",
      "macros/fakeram7_64x256.v",
      "macros/fakeram7_128x64.v",
      "tb/cre_ref_pkg.sv",
      "tb/cre_axi_memory.sv",
      "tb/cre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=steps +seed=1",
      "+test=ring",
      "+test=latency",
      "+test=errors",
      "+test=linkloss",
      "+test=reset_traffic",
      "+test=reset_minimum",
      "+test=reset_sweep",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_link"
  },
  "spec": "doc/interface.rst",
  "model": "tb/cre_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cre_link/setup.tcl",
    "sdc": [
      "constraints/cre_link.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
