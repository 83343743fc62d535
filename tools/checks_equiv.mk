# EQUIVALENCE
# Each level's last netlist is the final one, so the proofs wait for the final stage. The slice's is
# proved in two steps, the synthesized netlist against the RTL and the
# layout's netlist against the synthesized one, register by register. A single proof of the routed
# netlist against the RTL gave no answer within half an hour.
EQUIV_SLICE_DIR ?= build/equiv_slice
EQUIV_BUDGET ?= 1800
EQUIV_SLICE_NETLIST = $(firstword $(wildcard $(SLICE)/final.v $(SLICE)/route.v) $(SLICE)/place.v)
EQUIV_TOP_DIR ?= build/equiv_top
EQUIV_TOP_NETLIST = $(firstword $(wildcard $(TOP)/final.v $(TOP)/route.v) $(TOP)/place.v)
EQUIV_LIBS = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
comma := ,

# The scan outputs are tied off in the RTL and stitched in the layout, so every side drops them.
# $(call drop_scan_out,NETLIST,COPY[,MODULE])
drop_scan_out = perl -0777 -pe 's{^(module\s+$(or $(3),vcat_slice)\s*\()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
  $$ports =~ s/\s*\bscan_out\b\s*,|,\s*\bscan_out\b//; "$$head$$ports$$tail"}mse; \
  s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m' $(1) > $(2) && ! grep -q "output.*scan_out" $(2)

# $(call equiv_job,TEMPLATE,JOB[,LEVEL])
equiv_job = sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
  -e "s|@HINTS@|$$(realpath build/$(or $(3),vcat_slice)/synth/stages)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" $(1) > $(2)

# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder and reads its inputs from the folder below.
# $(call equiv_run,JOB[,FOLDER,LEVEL])
define equiv_run
cd "$$(realpath $(or $(2),$(EQUIV_SLICE_DIR)))" || exit 1; start=$$(date +%s); rc=0; \
  $(EQUIV_TOOL) --config $(1).yaml > $(1).out 2>&1 || rc=$$?; \
  grep "Verdict" $(1).out; echo "TIME $(or $(3),vcat_slice) equiv $(1) $$(( $$(date +%s) - start )) s, exit $$rc"; exit $$rc
endef

.PHONY: equiv-slice equiv-top equiv
equiv-slice: $(SLICE)/final.odb
	@for file in $(SLICE)/synth/vcat_slice.v $(EQUIV_SLICE_NETLIST) $(SLICE)/synth/stages/hints.lec; do \
	  test -f $$file || { echo "equiv-slice: $$file is missing"; exit 1; }; done
	mkdir -p $(EQUIV_SLICE_DIR)/in
	$(SYNTH_TOOL) ref --top vcat_slice $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --threads $(THREADS) \
	  --findings $(EQUIV_SLICE_DIR)/in/ref.findings -o $(EQUIV_SLICE_DIR)/in/ref.v $(SLICE_RTL) > $(EQUIV_SLICE_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_SLICE_DIR)/ref.log; exit 1; }
	$(call drop_scan_out,$(SLICE)/synth/vcat_slice.v,$(EQUIV_SLICE_DIR)/in/synth.v)
	$(call drop_scan_out,$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE_DIR)/in/layout.v)
	$(call equiv_job,tools/equiv_slice.yaml.in,$(EQUIV_SLICE_DIR)/rtl.yaml)
	$(call equiv_job,tools/equiv_slice_layout.yaml.in,$(EQUIV_SLICE_DIR)/layout.yaml)
	$(call equiv_run,rtl)
	$(call equiv_run,layout)

# The top's last netlist against its RTL in one step, with the slices as boxes compared at their pins.
# The RTL already joins each slice's scan inputs to the top's ports, and leaves the slices' scan
# outputs unread.
equiv-top: $(TOP)/final.odb
	@for file in $(EQUIV_TOP_NETLIST) $(TOP)/synth/stages/hints.lec; do \
	  test -f $$file || { echo "equiv-top: $$file is missing"; exit 1; }; done
	mkdir -p $(EQUIV_TOP_DIR)/in
	$(SYNTH_TOOL) ref --top vcat_sink $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox vcat_slice --remove-port scan_out \
	  --threads $(THREADS) --findings $(EQUIV_TOP_DIR)/in/ref.findings -o $(EQUIV_TOP_DIR)/in/ref.v $(TOP_RTL) \
	  > $(EQUIV_TOP_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_TOP_DIR)/ref.log; exit 1; }
	$(call drop_scan_out,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_DIR)/in/layout.v,vcat_sink)
	$(call equiv_job,tools/equiv_top.yaml.in,$(EQUIV_TOP_DIR)/layout.yaml,vcat_sink)
	$(call equiv_run,layout,$(EQUIV_TOP_DIR),vcat_sink)

equiv: equiv-slice equiv-top
