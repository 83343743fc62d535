{
  "top": "vcat_sink",
  "files": [
    "rtl/vcat_pkg.sv",
    "rtl/cell_clkgate.sv",
    "rtl/cell_sync.sv",
    "rtl/cell_rst_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/slice_ingress.sv",
    "rtl/slice_config.sv",
    "rtl/order_lookup.sv",
    "rtl/stage_write.sv",
    "rtl/read_sched.sv",
    "rtl/corner_turn.sv",
    "rtl/rotate_merge.sv",
    "rtl/slice_egress.sv",
    "rtl/mbist_engine.sv",
    "rtl/vcat_slice.sv",
    "rtl/in_station.sv",
    "rtl/out_buffer.sv",
    "rtl/apb_regs.sv",
    "rtl/core_bridge.sv",
    "rtl/frame_timing.sv",
    "rtl/lcas_seq.sv",
    "rtl/bist_seq.sv",
    "rtl/slice_relay.sv",
    "rtl/vcat_sink.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcat_sink_tb",
    "files": [
      "model/vcat_model_pkg.sv",
      "tb/traffic_pkg.sv",
      "tb/sram_model_pkg.sv",
      "tb/apb_master.sv",
      "tb/vcat_sink_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixes +mix=1",
      "+test=mixes +mix=2",
      "+test=span",
      "+test=backpressure +seed=3",
      "+test=lcas +seed=4",
      "+test=contract +seed=5",
      "+test=bist +seed=6",
      "+test=bist_fault +sram_fault_mask=0FFFEFFF,300,17",
      "+test=reset_alone +seed=11 +sram_fill=random +verilator+rand+reset+2",
      "+test=reset_sweep +seed=12 +verilator+rand+reset+2",
      "+test=memfill +sram_fill=ones +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vcat_model_pkg.sv",
  "macros": [
    {
      "name": "vcat_slice",
      "model": []
    },
    {
      "name": "RM_IHPSG13_2P_512x32_c2_bm_bist",
      "model": [
        "tb/sram_model_pkg.sv",
        "tb/sram_2p_model.sv",
        "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"
      ]
    },
    {
      "name": "RM_IHPSG13_2P_256x32_c2_bm_bist",
      "model": [
        "tb/sram_model_pkg.sv",
        "tb/sram_2p_model.sv",
        "tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"
      ]
    }
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vcat_sink.tcl",
    "sdc": [
      "constraints/vcat_sink_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
