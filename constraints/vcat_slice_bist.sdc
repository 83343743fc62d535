set sdc_mode bist

# CLOCKS
create_clock -name core_clk -period 7.843 [get_ports core_clk]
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
# The top's BIST sequencer holds bist_active high for a whole run, so the engine owns every macro port.
set_case_analysis 1 [get_ports bist_active]

# DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source constraints/vcat_slice_ports.sdc
