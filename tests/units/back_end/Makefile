ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/units/back_end
HERE  := tests/units/back_end

VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique

SEEDS ?= 1 2 3 4

.PHONY: all lint bench

all: lint bench

# LINT
LINT_FILES := rtl/vcat_pkg.sv rtl/cell_clkgate.sv $(HERE)/sg13g2_slgcp_1.sv rtl/read_sched.sv rtl/corner_turn.sv

lint:
	cd $(ROOT) && verilator --lint-only -Wall $(HERE)/lint.vlt $(LINT_FILES) --top-module read_sched
	cd $(ROOT) && verilator --lint-only -Wall $(HERE)/lint.vlt $(LINT_FILES) --top-module corner_turn

# BUILD
# The build follows every source in its file list, kit models aside.
listed = $(addprefix $(ROOT)/,$(filter rtl/% tests/%,$(shell cat $(ROOT)/$(1))))

$(BUILD)/Vtb_back_end: $(addprefix $(ROOT)/,$(HERE)/files.f $(HERE)/tb_back_end.sv) $(call listed,$(HERE)/files.f)
	mkdir -p $(BUILD) && cd $(ROOT) && verilator $(VERILATOR_FLAGS) -f $(HERE)/files.f --top-module tb_back_end -Mdir $(BUILD)

# RUNS
# Every run starts from random register contents.
bench: $(BUILD)/Vtb_back_end
	cd $(ROOT) && for seed in $(SEEDS); do $< +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed || exit 1; done
