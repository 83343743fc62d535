-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/vcat_pkg.sv
rtl/sram_2p_256x32.sv
rtl/rotate_merge.sv
rtl/slice_egress.sv
tests/units/front_end/tb_rotate_merge.sv
