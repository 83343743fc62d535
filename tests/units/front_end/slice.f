-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
tests/units/back_end/sg13g2_slgcp_1.sv
rtl/vcat_pkg.sv
rtl/cell_rst_sync.sv
rtl/cell_clkgate.sv
rtl/sram_2p_256x32.sv
rtl/sram_2p_512x32.sv
rtl/slice_ingress.sv
rtl/slice_config.sv
rtl/order_lookup.sv
rtl/stage_write.sv
rtl/rotate_merge.sv
rtl/slice_egress.sv
rtl/mbist_engine.sv
rtl/read_sched.sv
rtl/corner_turn.sv
rtl/vcat_slice.sv
