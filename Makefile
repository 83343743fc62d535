THREADS ?= 4
SHELL := /bin/bash

include tools/tools.mk
include tools/checks.mk

# KIT
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SRAM_SLOW_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
RESETS := core_rst_n presetn

# SOURCES
files_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_RTL := $(call files_of,design.json)
SLICE_RTL := $(call files_of,designs/vcat_slice.json)
MODES := func bist shift
SLICE_SDC := $(foreach mode,$(MODES) view,constraints/vcat_slice_$(mode).sdc) constraints/vcat_slice_ports.sdc \
  constraints/vcat_slice_budgets.tcl
TOP_SDC := $(foreach mode,$(MODES),constraints/vcat_sink_$(mode).sdc) constraints/vcat_sink_ports.sdc
LAYOUT_SCRIPTS := flow/load.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(LAYOUT_HOOKS)

SLICE := build/vcat_slice
TOP := build/vcat_sink
CORNERS := slow typ fast
SLICE_VIEWS := $(SLICE)/views/vcat_slice.lef $(foreach corner,$(CORNERS),$(SLICE)/views/vcat_slice_$(corner).lib)
SLICE_VIEW_EXTRAS := $(SLICE)/views/vcat_slice.v $(foreach corner,$(CORNERS),$(SLICE)/views/vcat_slice_$(corner).spef)
SLICE_BUDGET_VIEWS := $(SLICE)/views/vcat_slice_budget_slow.lib $(SLICE)/views/vcat_slice_budget_fast.lib

.PHONY: all synth floorplan place cts groute route eco final gds views handoff reports images early check-floorplan check-flow bench-checks ci signoff tool-versions clean FORCE
all: groute route views reports

# SLICE
$(SLICE)/synth.stamp: FORCE
	@scripts/stamp $@ $(SLICE_RTL) tools/synth.tcl tools/tools.mk $(SLICE_SDC) -- $(SRAM_SLOW_LIBS) $(SRAM_LEFS)
$(SLICE)/synth/vcat_slice.v: $(SLICE)/synth.stamp
	$(call synthesize,vcat_slice,$(SLICE_RTL),constraints/vcat_slice_func.sdc,,$(SRAM_SLOW_LIBS),$(SRAM_LEFS))

$(SLICE)/floorplan.stamp: $(SLICE)/synth/vcat_slice.v FORCE
	@scripts/stamp $@ $< flow/floorplan.tcl flow/vcat_slice.tcl $(LAYOUT_SCRIPTS) $(SLICE_SDC)
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(call layout,floorplan,vcat_slice)

$(SLICE)/place.stamp: $(SLICE)/floorplan.odb FORCE
	@scripts/stamp $@ $< flow/place.tcl flow/vcat_slice.tcl $(LAYOUT_SCRIPTS) $(SLICE_SDC)
$(SLICE)/place.odb: $(SLICE)/place.stamp
	$(call layout,place,vcat_slice)

$(SLICE)/cts.stamp: $(SLICE)/place.odb FORCE
	@scripts/stamp $@ $< flow/cts.tcl flow/vcat_slice.tcl $(LAYOUT_SCRIPTS) $(SLICE_SDC)
$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	$(call layout,cts,vcat_slice)

$(SLICE)/groute.stamp: $(SLICE)/cts.odb FORCE
	@scripts/stamp $@ $< flow/groute.tcl flow/vcat_slice.tcl $(LAYOUT_SCRIPTS) $(SLICE_SDC)
$(SLICE)/groute.odb: $(SLICE)/groute.stamp
	$(call layout,groute,vcat_slice)

$(SLICE)/route.stamp: $(SLICE)/groute.odb FORCE
	@scripts/stamp $@ $< flow/route.tcl flow/vcat_slice.tcl $(LAYOUT_SCRIPTS) $(SLICE_SDC)
$(SLICE)/route.odb: $(SLICE)/route.stamp
	$(call layout,route,vcat_slice)

# The last repair of each level reads hooks of its own, so the stages before it keep their inputs.
# The slice's is its eco stage, the top's its eco_scan stage.
LIMIT_HOOKS := tools/hooks_limits.tcl
$(SLICE)/eco.stamp: $(SLICE)/route.odb FORCE
	@scripts/stamp $@ $< flow/eco.tcl flow/limits.tcl flow/vcat_slice.tcl $(LAYOUT_SCRIPTS) $(LIMIT_HOOKS) $(SLICE_SDC)
$(SLICE)/eco.odb: $(SLICE)/eco.stamp
	$(call layout,eco,vcat_slice,LAYOUT_HOOKS=$(LIMIT_HOOKS))

# Shift leaves scan_en free, so only a session in shift sees the scan inputs' hold into the chains.
$(SLICE)/eco_shift.stamp: $(SLICE)/eco.odb FORCE
	@scripts/stamp $@ $< flow/eco_shift.tcl flow/limits.tcl flow/vcat_slice.tcl $(LAYOUT_SCRIPTS) $(SLICE_SDC)
$(SLICE)/eco_shift.odb: $(SLICE)/eco_shift.stamp
	$(call layout,eco_shift,vcat_slice)

$(SLICE)/final.stamp: $(SLICE)/eco_shift.odb FORCE
	@scripts/stamp $@ $< flow/final.tcl flow/vcat_slice.tcl $(LAYOUT_SCRIPTS)
$(SLICE)/final.odb: $(SLICE)/final.stamp
	$(call layout,final,vcat_slice)

$(SLICE)/gds.stamp: $(SLICE)/final.odb FORCE
	@scripts/stamp $@ $< flow/gds.py
$(SLICE)/final.gds: $(SLICE)/gds.stamp
	$(call stream,vcat_slice)

# The views come from the routed slice, so the top's trunk allows for the latency of the routed tree.
# Each timing view is written in a session of its own, since a session with several corners gives
# every view the slow corner's clock-to-output.
$(SLICE)/views.stamp: $(SLICE)/final.odb FORCE
	@scripts/stamp $@ $< flow/views.tcl flow/vcat_slice.tcl $(LAYOUT_SCRIPTS) $(SLICE_SDC)
$(SLICE_VIEWS) $(SLICE_VIEW_EXTRAS) &: $(SLICE)/views.stamp
	$(call layout,views,vcat_slice,VIEW=lef)
	$(foreach corner,$(CORNERS),$(call layout,views,vcat_slice,VIEW=$(corner),_$(corner))$(newline))

# TOP
$(TOP)/synth.stamp: $(SLICE_VIEWS) FORCE
	@scripts/stamp $@ $(TOP_RTL) tools/synth.tcl tools/tools.mk $(TOP_SDC) $(SLICE)/views/vcat_slice_slow.lib $(SLICE)/views/vcat_slice.lef
$(TOP)/synth/vcat_sink.v: $(TOP)/synth.stamp
	$(call synthesize,vcat_sink,$(TOP_RTL),constraints/vcat_sink_func.sdc,vcat_slice,$(SLICE)/views/vcat_slice_slow.lib,$(SLICE)/views/vcat_slice.lef)

$(TOP)/floorplan.stamp: $(TOP)/synth/vcat_sink.v FORCE
	@scripts/stamp $@ $< flow/floorplan_top.tcl flow/vcat_sink.tcl $(LAYOUT_SCRIPTS) $(TOP_SDC) $(SLICE_VIEWS)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout,floorplan_top,vcat_sink)

$(TOP)/place.stamp: $(TOP)/floorplan.odb $(SLICE_BUDGET_VIEWS) FORCE
	@scripts/stamp $@ $< flow/place.tcl flow/scan_enable.tcl flow/vcat_sink.tcl $(LAYOUT_SCRIPTS) $(TOP_SDC) $(SLICE_VIEWS) \
	  $(SLICE_BUDGET_VIEWS)
$(TOP)/place.odb: $(TOP)/place.stamp
	$(call layout,place,vcat_sink)

# The top's clock stage reads hooks of its own, which add the estimates from the extraction rules.
TOP_TRUNK_HOOKS := tools/hooks_trunk.tcl
$(TOP)/cts.stamp: $(TOP)/place.odb $(SLICE_BUDGET_VIEWS) FORCE
	@scripts/stamp $@ $< flow/cts.tcl flow/clock_trunk.tcl flow/vcat_sink.tcl $(LAYOUT_SCRIPTS) $(TOP_TRUNK_HOOKS) $(TOP_SDC) \
	  $(SLICE_VIEWS) $(SLICE_BUDGET_VIEWS)
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call layout,cts,vcat_sink,LAYOUT_HOOKS=$(TOP_TRUNK_HOOKS))

$(TOP)/groute.stamp: $(TOP)/cts.odb $(SLICE_BUDGET_VIEWS) FORCE
	@scripts/stamp $@ $< flow/groute.tcl flow/vcat_sink.tcl $(LAYOUT_SCRIPTS) $(TOP_SDC) $(SLICE_VIEWS) \
	  $(SLICE_BUDGET_VIEWS)
$(TOP)/groute.odb: $(TOP)/groute.stamp
	$(call layout,groute,vcat_sink)

$(TOP)/route.stamp: $(TOP)/groute.odb FORCE
	@scripts/stamp $@ $< flow/route.tcl flow/vcat_sink.tcl $(LAYOUT_SCRIPTS) $(TOP_SDC) $(SLICE_VIEWS)
$(TOP)/route.odb: $(TOP)/route.stamp
	$(call layout,route,vcat_sink)

$(TOP)/eco.stamp: $(TOP)/route.odb $(SLICE_BUDGET_VIEWS) FORCE
	@scripts/stamp $@ $< flow/eco.tcl flow/limits.tcl flow/vcat_sink.tcl $(LAYOUT_SCRIPTS) $(TOP_SDC) $(SLICE_VIEWS) \
	  $(SLICE_BUDGET_VIEWS)
$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call layout,eco,vcat_sink)

$(TOP)/eco_scan.stamp: $(TOP)/eco.odb $(SLICE_BUDGET_VIEWS) FORCE
	@scripts/stamp $@ $< flow/eco_scan.tcl flow/limits.tcl flow/vcat_sink.tcl $(LAYOUT_SCRIPTS) $(LIMIT_HOOKS) $(TOP_SDC) \
	  $(SLICE_VIEWS) $(SLICE_BUDGET_VIEWS)
$(TOP)/eco_scan.odb: $(TOP)/eco_scan.stamp
	$(call layout,eco_scan,vcat_sink,LAYOUT_HOOKS=$(LIMIT_HOOKS))

$(TOP)/final.stamp: $(TOP)/eco_scan.odb FORCE
	@scripts/stamp $@ $< flow/final.tcl flow/vcat_sink.tcl $(LAYOUT_SCRIPTS) $(SLICE_VIEWS)
$(TOP)/final.odb: $(TOP)/final.stamp
	$(call layout,final,vcat_sink)

$(TOP)/gds.stamp: $(TOP)/final.odb $(SLICE)/final.gds FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) flow/gds.py
$(TOP)/final.gds: $(TOP)/gds.stamp
	$(call stream,vcat_sink,vcat_slice)

# The parasitics of each corner for flat timing, each in a session with that corner alone.
TOP_SPEFS := $(foreach corner,$(CORNERS),$(TOP)/final_$(corner).spef)
$(TOP)/spef.stamp: $(TOP)/final.odb FORCE
	@scripts/stamp $@ $< flow/spef.tcl flow/vcat_sink.tcl $(LAYOUT_SCRIPTS) $(TOP_SDC)
$(TOP_SPEFS) &: $(TOP)/spef.stamp
	$(foreach corner,$(CORNERS),$(call layout,spef,vcat_sink,CORNER=$(corner),_$(corner))$(newline))

# STAGES
synth: $(SLICE)/synth/vcat_slice.v $(TOP)/synth/vcat_sink.v
floorplan: $(SLICE)/floorplan.odb $(TOP)/floorplan.odb
place: $(SLICE)/place.odb $(TOP)/place.odb
cts: $(SLICE)/cts.odb $(TOP)/cts.odb
groute: $(SLICE)/groute.odb $(TOP)/groute.odb
route: $(SLICE)/route.odb $(TOP)/route.odb
eco: $(SLICE)/eco.odb $(TOP)/eco.odb
final: $(SLICE)/final.odb $(TOP)/final.odb
gds: $(SLICE)/final.gds $(TOP)/final.gds
views: $(SLICE_VIEWS)

# HAND-OFF
# The block's GDS, abstract, netlist, timing views and parasitics, the slice's beside them, and
# stand-alone constraints of both levels by mode and corner, collected in build/handoff.
include flow/handoff.mk

# REPORTS
# Timing of each level and stage in every mode, setup at the slow corner and hold at the fast one.
STAGES := place cts groute route eco
SLICE_STAGES := $(STAGES) eco_shift
TOP_STAGES := $(STAGES) eco_scan
REPORTS := $(foreach stage,$(SLICE_STAGES),$(SLICE)/reports/$(stage).done) $(foreach stage,$(TOP_STAGES),$(TOP)/reports/$(stage).done)
define report_rule
build/%/reports/$(1).done: build/%/$(1).odb flow/report.tcl
	$$(foreach mode,$$(MODES),$$(call layout,report,$$*,STAGE=$(1) MODE=$$(mode),_$(1)_$$(mode))$$(newline))
	@touch $$@
endef
$(foreach stage,$(STAGES) eco_scan eco_shift,$(eval $(call report_rule,$(stage))))
reports: $(REPORTS)
	@grep -h "^REPORT" $(foreach done,$(REPORTS),$(foreach mode,$(MODES),$(done:.done=)_$(mode).rpt))

# GDS
# KLayout streams the final DEF with every cell's and macro's own layout; the top takes the slices'
# final GDS.
define stream
DESIGN=$(1) BUILD=build/$(1) SRAM_MACROS="$(SRAM_MACROS)" HARD_BLOCKS="$(2)" $(PYTHON_EXE) flow/gds.py \
  > build/$(1)/logs/gds.log 2>&1 || { tail -20 build/$(1)/logs/gds.log; exit 1; }
grep -h "^GDS" build/$(1)/logs/gds.log
endef

# PICTURES
# The layout tool draws no picture, so OpenROAD renders the DEF. The top's picture shows each slice
# from the slice's own layout.
define picture
QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(3)" BLOCK_DEF="$(4)" BLOCK_NAME=vcat_slice IMAGE_DEF=$(1) IMAGE_PNG=$(2) \
  IMAGE_WIDTH=800 openroad -exit -no_init flow/image.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
rm -f $(2).log
endef
doc/images/vcat_slice_place.png: $(SLICE)/route.odb flow/image.tcl
	$(call picture,$(SLICE)/route.def,$@)
doc/images/vcat_sink_place.png: $(TOP)/groute.odb $(SLICE)/route.odb flow/image.tcl
	$(call picture,$(TOP)/groute.def,$@,$(SLICE)/views/vcat_slice.lef,$(SLICE)/route.def)
images: doc/images/vcat_slice_place.png doc/images/vcat_sink_place.png

# CHECKS
# Each early run has a folder of its own, since a run empties its folder and the bench checks run
# beside it.
early: $(SLICE)/place.odb $(TOP)/place.odb
	signoff run signoff/vcat_slice.toml --early $(SLICE)/place.def --out build/signoff/early_vcat_slice
	signoff run signoff/vcat_sink.toml --early $(TOP)/place.def --out build/signoff/early_vcat_sink

check-floorplan: $(SLICE)/place.odb $(TOP)/place.odb $(SLICE)/final.odb $(TOP)/final.odb
	scripts/check_floorplan vcat_slice placed
	scripts/check_floorplan vcat_sink placed
	scripts/check_floorplan vcat_slice routed
	scripts/check_floorplan vcat_sink routed
	scripts/check_floorplan_test

# Every functional input of every SRAM in the routed slice reaches an observation register.
.PHONY: check-macro-observe check-macro-observe-test
check-macro-observe: $(SLICE)/final.odb
	scripts/check_macro_observe $(SLICE)/final.def

check-macro-observe-test: $(SLICE)/final.odb
	scripts/check_macro_observe_test

# The chain stitch must stop on a scan flip-flop that no clock reaches.
.PHONY: scan-stitch-test
scan-stitch-test: $(SLICE)/floorplan.odb
	mkdir -p $(SLICE)/checks
	DESIGN=vcat_slice BUILD=$(SLICE) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR_TOOL) -exit \
	  tests/cases/scan/unclocked_flop.tcl > $(SLICE)/checks/scan_stitch_test.log 2>&1 \
	  && { echo "scan-stitch-test: the stitch went on without a clock"; exit 1; } || true
	grep -q "^CASE unclocked" $(SLICE)/checks/scan_stitch_test.log
	grep "scan stitch: 1 flip-flops without a clock" $(SLICE)/checks/scan_stitch_test.log

# The last stage that each level reaches.
check-flow: reports
	scripts/check_flow vcat_slice eco_shift
	scripts/check_flow vcat_sink eco_scan

# SCAN AND RESET SIMULATION
# Both read the slice netlist that make route wrote last, and the scan shift takes each chain's
# length from the lines that the stitching printed during placement.
CHECKS ?= $(SLICE)/checks
SCAN_NETLIST := $(SLICE)/route.v
SCAN_CASE := tests/cases/scan/crossed_input.sed
SCAN_LONG_CHAIN := 9
SCAN_MACROS := tests/scan/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tests/scan/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
SCAN_FILES := rtl/vcat_pkg.sv $(SCAN_MACROS) tests/scan/scan_shift_tb.sv
RESET_FILES := rtl/vcat_pkg.sv tb/sram_model_pkg.sv tb/sram_2p_model.sv tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
  tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tests/scan/reset_state_tb.sv

# The two-state run takes its cells from Liberty, whose clock gate has no function.
$(CHECKS)/cells.v: $(CELL_SLOW_LIB)
	mkdir -p $(CHECKS)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(CHECKS)/scan_lengths.args: $(SLICE)/logs/place.log
	mkdir -p $(CHECKS)
	sed -n 's/^SCAN chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' $< > $@

# $(call two_state_scan,NETLIST,FOLDER)
define two_state_scan
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -j $(THREADS) --build-jobs $(THREADS) \
  -Mdir $(2) -o scan_shift $(CHECKS)/cells.v tests/scan/sg13g2_slgcp_1.sv $(SCAN_FILES) $(1) > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }
endef

.PHONY: scan-sim reset-sim scan-sim-test
scan-sim: $(CHECKS)/cells.v $(CHECKS)/scan_lengths.args
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	$(call four_state_sim,scan_shift_tb,$(SCAN_FILES) $(SCAN_NETLIST) $$(cat $(CHECKS)/scan_lengths.args)) \
	  > $(CHECKS)/scan_four_state.log 2>&1 || { tail -20 $(CHECKS)/scan_four_state.log; exit 1; }
	grep "^SCAN PASS" $(CHECKS)/scan_four_state.log
	$(call two_state_scan,$(SCAN_NETLIST),$(CHECKS)/scan_two_state)
	$(CHECKS)/scan_two_state/scan_shift +verilator+rand+reset+2 $$(cat $(CHECKS)/scan_lengths.args) \
	  > $(CHECKS)/scan_two_state.run.log 2>&1 || { tail -20 $(CHECKS)/scan_two_state.run.log; exit 1; }
	grep "^SCAN PASS" $(CHECKS)/scan_two_state.run.log

reset-sim:
	@test -f $(SCAN_NETLIST) || { echo "reset-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS)
	$(call four_state_sim,reset_state_tb,$(RESET_FILES) $(SCAN_NETLIST)) > $(CHECKS)/reset.log 2>&1 \
	  || { tail -20 $(CHECKS)/reset.log; exit 1; }
	grep "^RESET PASS" $(CHECKS)/reset.log

# TOP SCAN SHIFT
# All chains of the block's final netlists at once: each slice chain takes the length that the
# slice's stitching printed, and the top's own four chains those of the top's. The chain counts are
# the package's.
SCAN_TOP_NETLISTS := $(TOP)/final.v $(SLICE)/final.v
SCAN_TOP_FILES := rtl/vcat_pkg.sv $(SCAN_MACROS) tests/scan/scan_shift_top_tb.sv
package_count = $(shell sed -n 's/^ *localparam int $(1) *= *\([0-9]*\);.*/\1/p' rtl/vcat_pkg.sv)
SLICE_CHAINS := $(call package_count,SLICE_CHAINS)
SCAN_CHAINS := $(shell echo $$((4 * $(SLICE_CHAINS) + $(call package_count,TOP_CHAINS))))
SCAN_TOP_LONG_CHAIN := $(shell echo $$(($(SCAN_CHAINS) - 1)))
$(CHECKS)/scan_lengths_top.args: $(SLICE)/logs/place.log $(TOP)/logs/place.log
	mkdir -p $(CHECKS)
	for slice in 0 1 2 3; do \
	  sed -n 's/^SCAN chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' $(SLICE)/logs/place.log \
	    | awk -v base=$$(($(SLICE_CHAINS) * slice)) '{print "+length" ($$1 + base) "=" $$2}'; \
	done > $@
	sed -n 's/^SCAN chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' $(TOP)/logs/place.log >> $@
	test $$(wc -l < $@) -eq $(SCAN_CHAINS) || { echo "scan_lengths_top: $$(wc -l < $@) chain lengths, not $(SCAN_CHAINS)"; exit 1; }

.PHONY: scan-sim-top scan-sim-top-test
scan-sim-top: $(CHECKS)/scan_lengths_top.args
	@for netlist in $(SCAN_TOP_NETLISTS); do test -f $$netlist || { echo "scan-sim-top: no netlist $$netlist"; exit 1; }; done
	$(call four_state_sim,scan_shift_top_tb,$(SCAN_TOP_FILES) $(SCAN_TOP_NETLISTS) $$(cat $(CHECKS)/scan_lengths_top.args)) \
	  > $(CHECKS)/scan_top.log 2>&1 || { tail -20 $(CHECKS)/scan_top.log; exit 1; }
	grep "^SCAN PASS" $(CHECKS)/scan_top.log

# The last chain, which crosses from pclk to core_clk behind its lockup latch, given one flop too
# many must fail alone.
scan-sim-top-test: $(CHECKS)/scan_lengths_top.args
	@for netlist in $(SCAN_TOP_NETLISTS); do test -f $$netlist || { echo "scan-sim-top-test: no netlist $$netlist"; exit 1; }; done
	length=$$(sed -n 's/^+length$(SCAN_TOP_LONG_CHAIN)=//p' $(CHECKS)/scan_lengths_top.args); \
	  ! $(call four_state_sim,scan_shift_top_tb,$(SCAN_TOP_FILES) $(SCAN_TOP_NETLISTS) \
	  +length$(SCAN_TOP_LONG_CHAIN)=$$((length + 1)) $$(cat $(CHECKS)/scan_lengths_top.args)) > $(CHECKS)/scan_top_long.log 2>&1
	grep -q "^SCAN chain $(SCAN_TOP_LONG_CHAIN) length [0-9]* FAIL" $(CHECKS)/scan_top_long.log
	grep "SCAN FAIL: 1 of" $(CHECKS)/scan_top_long.log

# The reset check must fail on a netlist whose al_ready flip-flop has lost its reset and holds its
# own output.
RESET_CASE := tests/cases/reset/al_ready_unreset.pl
.PHONY: reset-sim-test
reset-sim-test:
	@test -f $(SCAN_NETLIST) || { echo "reset-sim-test: no netlist $(SCAN_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS)
	perl -0777 -p $(RESET_CASE) $(SCAN_NETLIST) > $(CHECKS)/unreset.v
	! cmp -s $(SCAN_NETLIST) $(CHECKS)/unreset.v || { echo "reset-sim-test: $(RESET_CASE) changed nothing"; exit 1; }
	! $(call four_state_sim,reset_state_tb,$(RESET_FILES) $(CHECKS)/unreset.v) > $(CHECKS)/unreset.log 2>&1
	grep "RESET FAIL: control outputs unknown" $(CHECKS)/unreset.log
	grep -m1 "RESET cycle .*al_ready x" $(CHECKS)/unreset.log

# The scan shift must fail on a netlist with one chain's input crossed, and on the stitched netlist
# when one chain is given a length one flop too long. Each time that chain alone fails.
scan-sim-test: $(CHECKS)/cells.v $(CHECKS)/scan_lengths.args
	@test -f $(SCAN_NETLIST) || { echo "scan-sim-test: no netlist $(SCAN_NETLIST)"; exit 1; }
	sed -f $(SCAN_CASE) $(SCAN_NETLIST) > $(CHECKS)/crossed.v
	! cmp -s $(SCAN_NETLIST) $(CHECKS)/crossed.v || { echo "scan-sim-test: $(SCAN_CASE) changed nothing"; exit 1; }
	! $(call four_state_sim,scan_shift_tb,$(SCAN_FILES) $(CHECKS)/crossed.v $$(cat $(CHECKS)/scan_lengths.args)) \
	  > $(CHECKS)/crossed_four_state.log 2>&1
	grep -q "^SCAN chain 5 length [0-9]* FAIL" $(CHECKS)/crossed_four_state.log
	grep "SCAN FAIL: 1 of" $(CHECKS)/crossed_four_state.log
	$(call two_state_scan,$(CHECKS)/crossed.v,$(CHECKS)/crossed_two_state)
	! $(CHECKS)/crossed_two_state/scan_shift +verilator+rand+reset+2 $$(cat $(CHECKS)/scan_lengths.args) \
	  > $(CHECKS)/crossed_two_state.run.log 2>&1
	grep -q "^SCAN chain 5 length [0-9]* FAIL" $(CHECKS)/crossed_two_state.run.log
	grep "SCAN FAIL: 1 of" $(CHECKS)/crossed_two_state.run.log
	length=$$(sed -n 's/^+length$(SCAN_LONG_CHAIN)=//p' $(CHECKS)/scan_lengths.args); \
	  ! $(call four_state_sim,scan_shift_tb,$(SCAN_FILES) $(SCAN_NETLIST) +length$(SCAN_LONG_CHAIN)=$$((length + 1)) \
	  $$(cat $(CHECKS)/scan_lengths.args)) > $(CHECKS)/long_four_state.log 2>&1
	grep -q "^SCAN chain $(SCAN_LONG_CHAIN) length [0-9]* FAIL" $(CHECKS)/long_four_state.log
	grep "SCAN FAIL: 1 of" $(CHECKS)/long_four_state.log

include tools/checks_equiv.mk
include tests/gates/gates.mk
include flow/flat_timing.mk
include flow/budgets.mk
include scripts/current_density.mk
include scripts/antenna.mk
include model/model.mk

# The bench, its mutants and, from RTL freeze on, its coverage, at each level.
.PHONY: bench-slice bench-top
bench-checks: bench-slice bench-top
bench-slice:
	signoff run signoff/vcat_slice.toml --only lock,design,bench,mutants,coverage -j $(THREADS)
bench-top:
	signoff run signoff/vcat_sink.toml --only lock,design,bench,mutants,coverage -j $(THREADS)

ci: bench-checks groute route eco reports early check-floorplan check-flow final check-macro-observe \
  check-macro-observe-test scan-stitch-test check-budgets equiv

# SIGN-OFF
# Every level to GDS with its views, the sign-off command on each, then the project's own checks.
# The steps run in three lanes side by side, each step even when an earlier one failed, and those
# that read sign-off's parasitics and currents run once both levels' runs are done. The top's run
# follows the slice's in one lane, since its DRC and LVS take the slice's layout as checked from the
# slice's report. Each step's output goes to its own log, and the target fails at the end if any
# step did.
SIGNOFF_LANE_1 := signoff-slice signoff-top
SIGNOFF_LANE_2 := antenna-strict antenna-strict-test
SIGNOFF_LANE_3 := scan-sim scan-sim-test scan-sim-top scan-sim-top-test reset-sim reset-sim-test bist-netlist \
  bist-netlist-test flat-timing flat-timing-test check-floorplan check-macro-observe check-macro-observe-test \
  check-budgets check-budgets-test equiv handoff-sdc-check handoff-sdc-check-test handoff-lef-check-test
SIGNOFF_LAST := flat-timing-signoff current-density current-density-test
SIGNOFF_STEPS := $(SIGNOFF_LANE_1) $(SIGNOFF_LANE_2) $(SIGNOFF_LANE_3) $(SIGNOFF_LAST)
SIGNOFF_LOGS := build/signoff_steps
# SIGNOFF_FLAGS=--record makes a whole run write its figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff-slice signoff-top
signoff-slice: $(SLICE)/final.gds
	signoff run signoff/vcat_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: $(TOP)/final.gds $(SLICE_VIEWS)
	signoff run signoff/vcat_sink.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# $(call signoff_steps,STEPS): each step in turn, its verdict on one line
define signoff_steps
for step in $(1); do \
  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
    echo "STEP $$step passed"; \
  else \
    echo "STEP $$step FAILED ($(SIGNOFF_LOGS)/$$step.log)"; touch $(SIGNOFF_LOGS)/$$step.failed; \
  fi; \
done
endef

signoff: handoff
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@( $(call signoff_steps,$(SIGNOFF_LANE_1)) ) & \
	( $(call signoff_steps,$(SIGNOFF_LANE_2)) ) & \
	( $(call signoff_steps,$(SIGNOFF_LANE_3)) ) & \
	wait
	@$(call signoff_steps,$(SIGNOFF_LAST))
	@failed=$$(cd $(SIGNOFF_LOGS) && ls *.failed 2>/dev/null | sed 's/\.failed$$//' | tr '\n' ' '); \
	passed=$$(ls $(SIGNOFF_LOGS)/*.log | wc -l); \
	test "$$passed" -eq $(words $(SIGNOFF_STEPS)) || { echo "SIGNOFF STEPS: $$passed logs for $(words $(SIGNOFF_STEPS)) steps"; exit 1; }; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED: $$failed"; exit 1; fi; \
	echo "SIGNOFF STEPS PASSED: $(SIGNOFF_STEPS)"

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SLICE) $(TOP)

FORCE:

define newline


endef
