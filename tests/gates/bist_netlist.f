rtl/vcat_pkg.sv
tb/sram_model_pkg.sv
tb/sram_2p_model.sv
tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
model/vcat_model_pkg.sv
tb/traffic_pkg.sv
tb/apb_master.sv
tb/vcat_sink_tb.sv
