{
  "top": "suva_tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_sram_32x256.sv",
    "rtl/tmu_sram_8x1024.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_reset_control.sv",
    "rtl/tmu_link_input.sv",
    "rtl/tmu_event_control.sv",
    "rtl/tmu_projection.sv",
    "rtl/tmu_crossbar.sv",
    "rtl/tmu_prefix_queue.sv",
    "rtl/tmu_walk_grant.sv",
    "rtl/tmu_zchannel.sv",
    "rtl/tmu_match.sv",
    "rtl/tmu_window_settings.sv",
    "rtl/tmu_tracklet_path.sv",
    "rtl/tmu_track_assembly.sv",
    "rtl/tmu_sorter.sv",
    "rtl/tmu_trigger.sv",
    "rtl/tmu_axi_slave.sv",
    "rtl/tmu_register_file.sv",
    "rtl/suva_tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "aclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmu_tb",
    "files": [
      "tb/tmu_model.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=registers",
      "+test=control",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=walk",
      "+test=links",
      "+test=edges",
      "+test=sorter"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tmu_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/tmu_a/config.mk",
    "sdc": [
      "constraints/suva_tmu.sdc"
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
