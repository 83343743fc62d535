ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/units/front_end
HERE  := tests/units/front_end

VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique

SEEDS ?= 1 2 3 4

.PHONY: all lint stage_write rotate_merge

all: lint stage_write rotate_merge

# LINT
lint:
	cd $(ROOT) && verilator --lint-only -Wall $(HERE)/lint.vlt -f $(HERE)/slice.f --top-module vcat_slice

# BUILDS
# A build follows every source in its file list, kit models aside.
listed = $(addprefix $(ROOT)/,$(filter rtl/% tests/%,$(shell cat $(ROOT)/$(1))))

$(BUILD)/stage_write/Vtb_stage_write: $(addprefix $(ROOT)/,$(HERE)/stage_write.f $(HERE)/tb_stage_write.sv) \
  $(call listed,$(HERE)/stage_write.f)
	mkdir -p $(BUILD) && cd $(ROOT) && verilator $(VERILATOR_FLAGS) -f $(HERE)/stage_write.f --top-module tb_stage_write -Mdir $(BUILD)/stage_write

$(BUILD)/rotate_merge/Vtb_rotate_merge: $(addprefix $(ROOT)/,$(HERE)/rotate_merge.f $(HERE)/tb_rotate_merge.sv) \
  $(call listed,$(HERE)/rotate_merge.f)
	mkdir -p $(BUILD) && cd $(ROOT) && verilator $(VERILATOR_FLAGS) -f $(HERE)/rotate_merge.f --top-module tb_rotate_merge -Mdir $(BUILD)/rotate_merge

# RUNS
# Every run starts from random register contents.
stage_write: $(BUILD)/stage_write/Vtb_stage_write
	cd $(ROOT) && for seed in $(SEEDS); do $< +verilator+rand+reset+2 +verilator+seed+$$seed || exit 1; done

rotate_merge: $(BUILD)/rotate_merge/Vtb_rotate_merge
	cd $(ROOT) && for seed in $(SEEDS); do $< +verilator+rand+reset+2 +verilator+seed+$$seed || exit 1; done
