{
  "top": "siracusa_ppb",
  "files": [
    "rtl/ppb_pkg.sv",
    "rtl/link_pkg.sv",
    "rtl/tl_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/enable_mux.sv",
    "rtl/revision_id.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_inout.sv",
    "rtl/pad_analog.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/clock_reset.sv",
    "rtl/mbist_march.sv",
    "rtl/mbist.sv",
    "rtl/link_wake.sv",
    "rtl/link_power.sv",
    "rtl/pipe_mac.sv",
    "rtl/replay_buffer.sv",
    "rtl/dll_tx.sv",
    "rtl/dll_rx.sv",
    "rtl/rx_buffer.sv",
    "rtl/tl_rx.sv",
    "rtl/tl_tx.sv",
    "rtl/cfg_space.sv",
    "rtl/pw_buffer.sv",
    "rtl/rc_buffer.sv",
    "rtl/dt_queue.sv",
    "rtl/prefetch.sv",
    "rtl/pci_config_shadow.sv",
    "rtl/pci_post_writer.sv",
    "rtl/pci_target.sv",
    "rtl/pci_master.sv",
    "rtl/pci_arbiter.sv",
    "rtl/pci_io.sv",
    "rtl/pcie_phy.sv",
    "rtl/ppb_core.sv",
    "rtl/siracusa_ppb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pci_clk",
      "period_ns": 30.0,
      "target_ns": 30.0
    }
  ],
  "reset": {
    "port": "perst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "siracusa_ppb_tb",
    "files": [
      "tb/lp_pkg.sv",
      "tb/pci_bench_pkg.sv",
      "model/ppb_model.sv",
      "tb/link_partner.sv",
      "tb/pci_bus_master.sv",
      "tb/pci_memory_target.sv",
      "tb/pci_io_device.sv",
      "tb/pci_monitor.sv",
      "tb/siracusa_ppb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=power_virus",
      "+test=idle",
      "+test=config",
      "+test=mbist",
      "+test=errors",
      "+test=discard",
      "+test=ordering",
      "+test=resets",
      "+test=lookup_reset",
      "+test=l0s",
      "+test=l0s_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ppb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pcie_phy"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
