`verilator_config
// The shared package carries sizes that only other units use.
lint_off -rule UNUSEDPARAM -file "*vcat_pkg.sv"
// Assertions name rst_n in their disable clause, which is not a synchronous use.
lint_off -rule SYNCASYNCNET -file "*read_sched.sv" -match "*rst_n*"
lint_off -rule SYNCASYNCNET -file "*corner_turn.sv" -match "*rst_n*"
