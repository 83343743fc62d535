HANDOFF := build/handoff
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# BLOCK VIEWS
# The block's abstract, netlist and timing views come from its routed layout as the slice's do, each
# timing view in a session of its own corner with the slices' views of that corner.
TOP_VIEWS := $(TOP)/views/vcat_sink.lef $(foreach corner,$(CORNERS),$(TOP)/views/vcat_sink_$(corner).lib)
TOP_VIEW_EXTRAS := $(TOP)/views/vcat_sink.v $(foreach corner,$(CORNERS),$(TOP)/views/vcat_sink_$(corner).spef)
$(TOP)/views.stamp: $(TOP)/final.odb $(SLICE_VIEWS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) flow/views.tcl flow/vcat_sink.tcl $(LAYOUT_SCRIPTS) $(TOP_SDC) \
	  constraints/vcat_sink_view.sdc $(SIGNOFF_SDC_HELPER)
$(TOP_VIEWS) $(TOP_VIEW_EXTRAS) &: $(TOP)/views.stamp
	$(call layout,views,vcat_sink,VIEW=lef)
	$(foreach corner,$(CORNERS),$(call layout,views,vcat_sink,VIEW=$(corner),_$(corner))$(newline))

# STAND-ALONE CONSTRAINTS
# The project's SDCs take their port references from signoff's helper, which an integrator does not
# have. The layout tool reads each of them on the final layout and writes it back out resolved, one
# file per mode and corner, because the register at the mean clock arrival differs by corner.
SLICE_SPEFS := $(foreach corner,$(CORNERS),$(SLICE)/views/vcat_slice_$(corner).spef)
HANDOFF_SDC_vcat_slice := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(SLICE)/views/vcat_slice_$(mode)_$(corner).sdc))
HANDOFF_SDC_vcat_sink := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(TOP)/views/vcat_sink_$(mode)_$(corner).sdc))

$(SLICE)/handoff_sdc.stamp: $(SLICE)/final.odb $(SLICE_SPEFS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) flow/handoff_sdc.tcl flow/vcat_slice.tcl $(LAYOUT_SCRIPTS) $(SLICE_SDC) \
	  $(SIGNOFF_SDC_HELPER)
$(TOP)/handoff_sdc.stamp: $(TOP)/final.odb $(TOP_SPEFS) $(SLICE_VIEWS) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^) flow/handoff_sdc.tcl flow/vcat_sink.tcl $(LAYOUT_SCRIPTS) $(TOP_SDC) \
	  $(SIGNOFF_SDC_HELPER)

define handoff_sdc_rule
$$(HANDOFF_SDC_$(1)) &: build/$(1)/handoff_sdc.stamp
	$$(foreach mode,$$(MODES),$$(foreach corner,$$(CORNERS),$$(call layout,handoff_sdc,$(1),MODE=$$(mode) CORNER=$$(corner),_$$(mode)_$$(corner))$$(newline)))
	@grep -h "^HANDOFF SDC" $$(foreach mode,$$(MODES),$$(foreach corner,$$(CORNERS),build/$(1)/logs/handoff_sdc_$$(mode)_$$(corner).log))
endef
$(foreach level,vcat_slice vcat_sink,$(eval $(call handoff_sdc_rule,$(level))))

# HAND-OFF FOLDER
# Links into the level folders, named as the integrator reads them, with a manifest of what each holds.
HANDOFF_SOURCES := $(TOP)/final.gds $(TOP_VIEWS) $(TOP)/views/vcat_sink.v $(TOP_SPEFS) $(HANDOFF_SDC_vcat_sink) \
  $(SLICE_VIEWS) $(SLICE)/views/vcat_slice.v $(SLICE_SPEFS) $(HANDOFF_SDC_vcat_slice)
handoff_name = $(patsubst final_%,vcat_sink_%,$(patsubst final.gds,vcat_sink.gds,$(notdir $(1))))
HANDOFF_FILES := $(foreach file,$(HANDOFF_SOURCES),$(HANDOFF)/$(call handoff_name,$(file)))

define handoff_link_rule
$(HANDOFF)/$(call handoff_name,$(1)): $(1)
	@mkdir -p $(HANDOFF)
	ln -sfr $$< $$@
endef
$(foreach file,$(HANDOFF_SOURCES),$(eval $(call handoff_link_rule,$(file))))

# The abstract is checked and the manifest written on every call, so that a failed check stops each
# call and the manifest names the commit that the folder was collected at.
$(HANDOFF)/MANIFEST.rst: $(HANDOFF_FILES) scripts/handoff_manifest scripts/check_block_lef FORCE
	scripts/check_block_lef $(HANDOFF)/vcat_sink.lef
	scripts/handoff_manifest $(HANDOFF)

handoff: $(HANDOFF)/MANIFEST.rst

# The abstract check must fail on the block's abstract with one beat pin moved to the east edge.
.PHONY: handoff-lef-check-test
handoff-lef-check-test: $(HANDOFF)/MANIFEST.rst
	scripts/check_block_lef_test $(HANDOFF)/vcat_sink.lef

# STAND-ALONE CHECK
# Each hand-off SDC is read alone by the open static timing tool with the hand-off netlist and Liberty.
.PHONY: handoff-sdc-check handoff-sdc-check-test
handoff-sdc-check: $(HANDOFF)/MANIFEST.rst
	@failed=0; \
	for level in vcat_slice vcat_sink; do \
	  for mode in $(MODES); do \
	    for corner in $(CORNERS); do \
	      scripts/check_handoff_sdc $(HANDOFF) $$level $$mode $$corner || failed=$$((failed + 1)); \
	    done; \
	  done; \
	done; \
	echo "HANDOFF SDC CHECK $$failed of $$(( 2 * $(words $(MODES)) * $(words $(CORNERS)) )) files failed"; \
	test $$failed -eq 0

# The check must fail on the slice's func constraints with one port name misspelled.
handoff-sdc-check-test: $(HANDOFF)/MANIFEST.rst
	scripts/check_handoff_sdc_test $(HANDOFF)

# PIN ORDERS
# The pin orders for the aligner and deframer owners come from the final layouts of both levels.
.PHONY: pin-order
pin-order: $(TOP)/final.odb $(SLICE)/final.odb
	scripts/pin_order $(TOP)/final.def $(SLICE)/final.def doc/pin_order.rst
