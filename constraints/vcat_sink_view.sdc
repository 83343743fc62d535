set sdc_mode view

# CLOCKS
create_clock -name core_clk -period 7.843 [get_ports core_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# The views hold only test_mode low, so they carry arcs for both mission and shift.
set_case_analysis 0 [get_ports test_mode]

# The timing views leave out set_driving_cell, because the model would count the driver into every arc.
source constraints/vcat_sink_ports.sdc

# SCAN ENABLE
# The port constraints give scan_en its budget in shift alone, and the view carries the shift arcs too.
set_input_delay {*}$core -max 8.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
