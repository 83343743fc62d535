rtl/vcat_pkg.sv
rtl/cell_clkgate.sv
tests/units/back_end/sg13g2_slgcp_1.sv
rtl/read_sched.sv
rtl/corner_turn.sv
tests/units/back_end/tb_back_end.sv
