`verilator_config
// The slice's scan ports are stitched into the netlist after placement.
lint_off -rule UNUSEDSIGNAL -file "*rtl/vcat_slice.sv" -match "*scan_in*"
// The shared package carries sizes that only the top uses.
lint_off -rule UNUSEDPARAM -file "*vcat_pkg.sv" -match "*SCAN_CHAINS*"
// Assertions name the reset in their disable clause.
lint_off -rule SYNCASYNCNET -file "*rtl/vcat_slice.sv" -match "*slice_rst_n*"
// The kit's memory models are not the project's text.
lint_off -file "*sg13g2_sram/verilog/*"
// The SRAM observation registers are read only by the scan chains, which are stitched later.
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_2p_*x32.sv" -match "*'observe'*"
