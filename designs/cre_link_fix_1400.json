{
  "top": "cre_link",
  "files": [
    "build/r2.3/rtl/cre_pkg.sv",
    "build/r2.3/rtl/cre_link.sv",
    "build/r2.3/rtl/cre_desc_queue.sv",
    "build/r2.3/rtl/cre_issue.sv",
    "build/r2.3/rtl/cre_link_csr.sv",
    "build/r2.3/rtl/cre_rx_port.sv",
    "build/r2.3/rtl/cre_seq_read_ahead.sv",
    "build/r2.3/rtl/cre_sequencer.sv",
    "build/r2.3/rtl/cre_tx_port.sv",
    "build/r2.3/rtl/cre_sram_128x64.sv",
    "build/r2.3/rtl/cre_crc32_flit.sv",
    "build/r2.3/rtl/cre_send_queue.sv",
    "build/r2.3/rtl/cre_sram_64x256.sv",
    "build/r2.3/rtl/cre_reset_sync.sv",
    "build/r2.3/rtl/cre_clock_gate.sv"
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
      "build/r2.3/rtl/cre.sv",
      "build/r2.3/rtl/cre_axi_manager.sv",
      "build/r2.3/rtl/cre_lane.sv",
      "build/r2.3/rtl/cre_monitor_if.sv",
      "build/r2.3/rtl/cre_reg_bridge.sv",
      "build/r2.3/rtl/cre_reg_node.sv",
      "build/r2.3/rtl/cre_top_csr.sv",
      "build/r2.3/rtl/cre_axi_read_station.sv",
      "build/r2.3/rtl/cre_axi_request.sv",
      "build/r2.3/rtl/cre_axi_write_station.sv",
      "build/r2.3/rtl/cre_fp32_add.sv",
      "build/r2.3/rtl/cre_lane_skid.sv",
      "build/r2.3/rtl/cre_lane_staging.sv",
      "build/r2.3/rtl/cre_sync2.sv",
      "build/r2.3/rtl/cre_reg_parser.sv",
      "build/r2.3/rtl/cre_clock_gate.sv",
      "build/r2.3/rtl/cre_sram_256x64.sv",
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
      "+test=workload +period_ns=0.714",
      "+test=steps +seed=1 +period_ns=0.714",
      "+test=ring +period_ns=0.714",
      "+test=latency +period_ns=0.714",
      "+test=errors +then=axi_id +period_ns=0.714",
      "+test=linkloss +then=retire_loss +period_ns=0.714",
      "+test=reset_traffic +period_ns=0.714",
      "+test=reset_minimum +period_ns=0.714",
      "+test=reset_sweep +period_ns=0.714",
      "+test=registers +period_ns=0.714",
      "+test=random +seed=1 +period_ns=0.714",
      "+test=random +seed=2 +period_ns=0.714"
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
