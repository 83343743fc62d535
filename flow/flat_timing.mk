# FLAT TIMING
# Each mode and corner is timed in a session of its own, on both levels' final netlists and SPEFs. A
# session that fails leaves its verdict in its report, so the others still run and the summary judges.
FLAT := $(TOP)/flat
FLAT_CORNERS := slow fast
# Each level's final.v is written with its final.odb.
FLAT_INPUTS := $(TOP)/final.odb $(SLICE)/final.odb \
  $(foreach corner,$(FLAT_CORNERS),$(TOP)/final_$(corner).spef $(SLICE)/views/vcat_slice_$(corner).spef)
FLAT_SESSIONS := $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))

.PHONY: flat-timing flat-timing-test $(FLAT_SESSIONS)
$(FLAT_SESSIONS): flat-%: $(FLAT_INPUTS)
	@rm -f $(FLAT)/$(subst -,_,$*).rpt
	-$(call layout,flat_timing,vcat_sink,MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) FLAT_DIR=$(FLAT),_$(subst -,_,$*))

# Verdict over the six session reports in one folder
define flat_summary
@failed=0; \
for mode in $(MODES); do \
  for corner in $(FLAT_CORNERS); do \
    report=$(1)/$${mode}_$${corner}.rpt; \
    grep -s "^FLAT $$mode $$corner setup_wns" $$report || echo "FLAT $$mode $$corner no report in $$report"; \
    grep -s "^FLAT FAIL\|^FLAT $$mode $$corner time" $$report; \
    grep -qs "^FLAT PASS $$mode $$corner" $$report || failed=$$((failed + 1)); \
  done; \
done; \
echo "FLAT $$failed of $(words $(FLAT_SESSIONS)) sessions failed"; \
test $$failed -eq 0
endef

flat-timing: $(FLAT_SESSIONS)
	$(call flat_summary,$(FLAT))

# SIGN-OFF PARASITICS
# The same sessions on the SPEFs that sign-off extracted from each level's final layout. The layout
# tool's extraction reads less wire capacitance than sign-off's, so these slacks are the ones to trust.
# They exist only after signoff-slice and signoff-top, which empty and refill their folders.
FLAT_SIGNOFF := $(TOP)/flat_signoff
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
FLAT_SIGNOFF_SESSIONS := $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),flat-signoff-$(mode)-$(corner)))

.PHONY: flat-timing-signoff $(FLAT_SIGNOFF_SESSIONS)
$(FLAT_SIGNOFF_SESSIONS): flat-signoff-%: $(TOP)/final.odb $(SLICE)/final.odb
	@rm -f $(FLAT_SIGNOFF)/$(subst -,_,$*).rpt
	@corner=$(SIGNOFF_CORNER_$(lastword $(subst -, ,$*))); \
	for spef in build/signoff/vcat_sink/parasitics/$$corner.spef build/signoff/vcat_slice/parasitics/$$corner.spef; do \
	  test -f $$spef || { echo "flat-signoff-$*: $$spef is missing"; exit 1; }; done
	-$(call layout,flat_timing,vcat_sink,MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) FLAT_DIR=$(FLAT_SIGNOFF) \
	  TOP_SPEF=build/signoff/vcat_sink/parasitics/$(SIGNOFF_CORNER_$(lastword $(subst -, ,$*))).spef \
	  SLICE_SPEF=build/signoff/vcat_slice/parasitics/$(SIGNOFF_CORNER_$(lastword $(subst -, ,$*))).spef,_signoff_$(subst -,_,$*))

flat-timing-signoff: $(FLAT_SIGNOFF_SESSIONS)
	$(call flat_summary,$(FLAT_SIGNOFF))

# The case times scan shift with core_clk at the mission period, which the scan budgets alone exceed.
# The session must fail on setup, with every net annotated and no hold failure.
FLAT_TEST := $(TOP)/flat_test
FLAT_CASE := tests/cases/flat_timing/shift_short_clock.sdc
flat-timing-test: $(FLAT_INPUTS)
	rm -rf $(FLAT_TEST)
	-$(call layout,flat_timing,vcat_sink,MODE=shift CORNER=slow FLAT_DIR=$(FLAT_TEST) SDC=$(FLAT_CASE),_test)
	@test -f $(FLAT_TEST)/shift_slow.rpt || { echo "flat-timing-test: no report"; exit 1; }
	! grep "^FLAT PASS" $(FLAT_TEST)/shift_slow.rpt
	grep "^FLAT FAIL shift slow setup slack -" $(FLAT_TEST)/shift_slow.rpt
	! grep "^FLAT FAIL shift slow .*\(hold\|driver\|ideal\|SPEF\)" $(FLAT_TEST)/shift_slow.rpt
	grep "^FLAT shift slow spef unannotated 0 partial 0$$" $(FLAT_TEST)/shift_slow.rpt
