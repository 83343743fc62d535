set sdc_mode func

# CLOCKS
create_clock -name core_clk -period 7.843 [get_ports core_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Mission mode holds the test controls low, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source constraints/vcat_sink_ports.sdc
