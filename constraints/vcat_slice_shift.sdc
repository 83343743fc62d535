set sdc_mode shift

# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan test holds test_mode high and leaves scan_en free, so one mode times shift, capture and the scan_en tree.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source constraints/vcat_slice_ports.sdc
