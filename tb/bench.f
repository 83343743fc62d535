rtl/vcat_pkg.sv
rtl/cell_clkgate.sv
rtl/cell_sync.sv
rtl/cell_rst_sync.sv
rtl/sram_2p_512x32.sv
rtl/sram_2p_256x32.sv
rtl/slice_ingress.sv
rtl/slice_config.sv
rtl/order_lookup.sv
rtl/stage_write.sv
rtl/read_sched.sv
rtl/corner_turn.sv
rtl/rotate_merge.sv
rtl/slice_egress.sv
rtl/mbist_engine.sv
rtl/vcat_slice.sv
rtl/in_station.sv
rtl/out_buffer.sv
rtl/apb_regs.sv
rtl/core_bridge.sv
rtl/frame_timing.sv
rtl/lcas_seq.sv
rtl/bist_seq.sv
rtl/slice_relay.sv
rtl/vcat_sink.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/sram_model_pkg.sv
tb/sram_2p_model.sv
tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
model/vcat_model_pkg.sv
tb/traffic_pkg.sv
tb/apb_master.sv
tb/vcat_sink_tb.sv
