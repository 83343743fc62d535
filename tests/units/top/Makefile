ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/units/top
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
HERE  := tests/units/top

VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique

MBIST_FILES := rtl/vcat_pkg.sv rtl/mbist_engine.sv rtl/sram_2p_256x32.sv rtl/sram_2p_512x32.sv \
               $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(HERE)/bist_en_check.sv $(HERE)/tb_mbist_engine.sv

BIST_SEQ_FILES := rtl/vcat_pkg.sv rtl/bist_seq.sv $(HERE)/tb_bist_seq.sv

STATION_FILES := rtl/in_station.sv rtl/out_buffer.sv $(HERE)/tb_stations.sv

APB_FILES := rtl/vcat_pkg.sv rtl/cell_rst_sync.sv rtl/cell_sync.sv rtl/apb_regs.sv rtl/core_bridge.sv \
             rtl/lcas_seq.sv rtl/frame_timing.sv rtl/bist_seq.sv rtl/slice_relay.sv \
             $(HERE)/slice_model.sv $(HERE)/tb_apb_regs.sv

SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: all mbist bist_seq stations apb

all: mbist bist_seq stations apb

# BUILDS
$(BUILD)/mbist/Vtb_mbist_engine: $(addprefix $(ROOT)/,$(filter-out $(SRAM)/%,$(MBIST_FILES)))
	mkdir -p $(BUILD) && cd $(ROOT) && verilator $(VERILATOR_FLAGS) -DFUNCTIONAL --top-module tb_mbist_engine -Mdir $(BUILD)/mbist $(MBIST_FILES)

$(BUILD)/bist_seq/Vtb_bist_seq: $(addprefix $(ROOT)/,$(BIST_SEQ_FILES))
	mkdir -p $(BUILD) && cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module tb_bist_seq -Mdir $(BUILD)/bist_seq $(BIST_SEQ_FILES)

$(BUILD)/stations/Vtb_stations: $(addprefix $(ROOT)/,$(STATION_FILES))
	mkdir -p $(BUILD) && cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module tb_stations -Mdir $(BUILD)/stations $(STATION_FILES)

$(BUILD)/apb/Vtb_apb_regs: $(addprefix $(ROOT)/,$(APB_FILES))
	mkdir -p $(BUILD) && cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module tb_apb_regs -Mdir $(BUILD)/apb $(APB_FILES)

# RUNS
# Every run starts from random register contents and must end on BENCH PASS.
mbist: $(BUILD)/mbist/Vtb_mbist_engine
	cd $(ROOT) && $< +verilator+rand+reset+2 | tee $(BUILD)/mbist.log | grep -v '^- '
	grep -q '^BENCH PASS' $(BUILD)/mbist.log

bist_seq: $(BUILD)/bist_seq/Vtb_bist_seq
	cd $(ROOT) && $< +verilator+rand+reset+2 | tee $(BUILD)/bist_seq.log | grep -v '^- '
	grep -q '^BENCH PASS' $(BUILD)/bist_seq.log

stations: $(BUILD)/stations/Vtb_stations
	cd $(ROOT) && for seed in $(SEEDS); do \
	  $< +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/stations.$$seed.log; \
	  grep -q '^BENCH PASS' $(BUILD)/stations.$$seed.log || { echo "stations seed $$seed failed"; exit 1; }; \
	done; echo "stations: seeds $(SEEDS) pass"

apb: $(BUILD)/apb/Vtb_apb_regs
	cd $(ROOT) && for seed in $(SEEDS); do \
	  $< +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed > $(BUILD)/apb.$$seed.log; \
	  grep -q '^BENCH PASS' $(BUILD)/apb.$$seed.log || { echo "apb seed $$seed failed"; exit 1; }; \
	done; echo "apb: seeds $(SEEDS) pass"
