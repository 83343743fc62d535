source constraints/vcat_sink_shift.sdc

# Scan shift with both clocks at the mission period, so the 8 ns scan budgets can't be met. The clocks
# are defined anew and keep their uncertainty and the port delays that refer to them.
create_clock -name core_clk -period 7.843 [get_ports core_clk]
create_clock -name pclk -period 7.843 [get_ports pclk]
