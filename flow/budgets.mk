# PORT BUDGETS AT THE TOP
# Each mode and corner is read in a session of its own, setup at the slow corner and hold at the fast
# one. A session that stops leaves no verdict in its report, and the summary counts that as a failure.
BUDGETS_DIR := $(TOP)/checks/budgets
BUDGETS_CORNERS := slow fast
BUDGETS_INPUTS := $(TOP)/final.odb $(foreach corner,$(BUDGETS_CORNERS),$(TOP)/final_$(corner).spef \
  $(SLICE)/views/vcat_slice_$(corner).lib) $(SLICE)/views/vcat_slice.lef
BUDGETS_SESSIONS := $(foreach mode,$(MODES),$(foreach corner,$(BUDGETS_CORNERS),budgets-$(mode)-$(corner)))

# $(call budgets_session,MODE,CORNER,FOLDER,LOG SUFFIX[,VARIABLES])
define budgets_session
@rm -f $(3)/$(1)_$(2).rpt
@mkdir -p $(TOP)/logs
-start=$$(date +%s); DESIGN=vcat_sink BUILD=$(TOP) THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) MODE=$(1) CORNER=$(2) \
  CHECK_DIR=$(3) SLICE_LATENCY=$(BUDGETS_DIR)/slice_$(1)_$(2).latency $(5) $(PNR_TOOL) -exit flow/budgets.tcl > $(TOP)/logs/budgets$(4).log 2>&1 \
  || { tail -20 $(TOP)/logs/budgets$(4).log; exit 1; }; echo "TIME vcat_sink budgets$(4) $$(( $$(date +%s) - start )) s"
endef

# Worst pin of each slice in every mode, then the verdict over the six reports in one folder. A pin
# counts once however many modes and checks it misses.
# A miss that signoff/pending lists under check-budgets is printed and lets the target pass, as the
# floorplan and flow checks do; a session without a verdict always fails.
define budgets_summary
@failed=0; \
for mode in $(MODES); do \
  for corner in $(BUDGETS_CORNERS); do \
    report=$(1)/$${mode}_$${corner}.rpt; \
    grep -hs "^WORST\|^BUDGET ERROR\|^BUDGET $$mode $$corner u_slice[0-9] core_rst_n" $$report; \
    grep -qs "^BUDGETS $$mode $$corner \(PASS\|FAIL: [0-9]* pins over\)$$" $$report \
      || { echo "BUDGETS $$mode $$corner no verdict in $$report"; failed=$$((failed + 1)); }; \
  done; \
done; \
over=$$(cat $(foreach mode,$(MODES),$(foreach corner,$(BUDGETS_CORNERS),$(1)/$(mode)_$(corner).rpt)) 2>/dev/null \
  | awk '/^BUDGET OVER/ {print $$5 "/" $$6}' | sort -u | wc -l); \
if [ $$failed -gt 0 ]; then echo "BUDGETS FAIL: $$failed of $(words $(BUDGETS_SESSIONS)) sessions gave no verdict, $$over pins over"; exit 1; fi; \
if [ $$over -gt 0 ] && grep -q "^check-budgets\b" signoff/pending 2>/dev/null; then \
  echo "BUDGETS FAIL: $$over pins over (pending)"; exit 0; fi; \
if [ $$over -gt 0 ]; then echo "BUDGETS FAIL: $$over pins over"; exit 1; fi; \
echo "BUDGETS PASS"
endef

# The slice's mean register clock in each mode and corner, from its own final layout
BUDGETS_LATENCIES := $(foreach mode,$(MODES),$(foreach corner,$(BUDGETS_CORNERS),$(BUDGETS_DIR)/slice_$(mode)_$(corner).latency))
$(BUDGETS_DIR)/slice_%.latency: $(SLICE)/final.odb $(SLICE)/views/vcat_slice_slow.spef $(SLICE)/views/vcat_slice_fast.spef \
  flow/budgets_latency.tcl $(SLICE_SDC)
	$(call layout,budgets_latency,vcat_slice,MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  CHECK_DIR=$(BUDGETS_DIR),_$*)

.PHONY: check-budgets check-budgets-test $(BUDGETS_SESSIONS)
$(BUDGETS_SESSIONS): budgets-%: $(BUDGETS_INPUTS) $(BUDGETS_LATENCIES)
	$(call budgets_session,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(BUDGETS_DIR),_$(subst -,_,$*))

check-budgets: $(BUDGETS_SESSIONS)
	$(call budgets_summary,$(BUDGETS_DIR))

# Two cases that must fail: a station budget of 0.3 ns, which al_data[0] of u_slice0 exceeds while it
# keeps the real one, and a port list that names a pin the slice lacks.
BUDGETS_TEST := $(TOP)/checks/budgets_test
budgets-test-tight: $(BUDGETS_INPUTS) $(BUDGETS_DIR)/slice_func_slow.latency
	$(call budgets_session,func,slow,$(BUDGETS_TEST)/tight,_test_tight,BUDGETS=tests/cases/budgets/tight_station.tcl)

budgets-test-missing: $(BUDGETS_INPUTS) $(BUDGETS_DIR)/slice_func_slow.latency
	$(call budgets_session,func,slow,$(BUDGETS_TEST)/missing,_test_missing,BUDGETS=tests/cases/budgets/missing_pin.tcl)

.PHONY: budgets-test-tight budgets-test-missing
check-budgets-test: budgets-test-tight budgets-test-missing
	grep "^BUDGETS func slow FAIL: [0-9]* pins over" $(BUDGETS_TEST)/tight/func_slow.rpt
	grep "^BUDGET func slow u_slice0 al_data\[0\] input setup [0-9.]* budget 0.300 margin -" $(BUDGETS_TEST)/tight/func_slow.rpt
	grep -q "^BUDGET OVER func slow u_slice0 al_data\[0\] setup" $(BUDGETS_TEST)/tight/func_slow.rpt
	grep "^BUDGET ERROR func slow word_inputs pattern df_resume matches no pin of the slice" $(BUDGETS_TEST)/missing/func_slow.rpt
	grep -q "^BUDGETS func slow ERROR" $(BUDGETS_TEST)/missing/func_slow.rpt
	! grep -q "^BUDGETS func slow \(PASS\|FAIL\)" $(BUDGETS_TEST)/missing/func_slow.rpt

# BUDGET VIEWS
# The top's repair times the paths to and from each slice against the slice's port budgets, counted
# from the slice's mean register clock at the slow and the fast corner. The top's hold margin of
# 0.25 ns (flow/vcat_sink.tcl) serves its own ports, whose budgets flat timing counts from a later
# mean arrival. At the slices' pins 0.15 ns is enough, and more would cost their setup budgets, so
# the views ease their hold checks by the difference. A scan input's hold is held to the mean register
# clock as well, for the top's shift-mode repair, which reads these views.
BUDGET_HOLD_EASE := 0.1
$(SLICE)/views/vcat_slice_budget_slow.lib: $(SLICE)/views/vcat_slice_slow.lib $(BUDGETS_DIR)/slice_func_slow.latency \
  constraints/vcat_slice_budgets.tcl constraints/vcat_slice_func.sdc scripts/budget_view
	scripts/budget_view $< constraints/vcat_slice_budgets.tcl $$(awk '{print $$4}' $(word 2,$^)) setup \
	  constraints/vcat_slice_func.sdc $(BUDGET_HOLD_EASE) $@
$(SLICE)/views/vcat_slice_budget_fast.lib: $(SLICE)/views/vcat_slice_fast.lib $(BUDGETS_DIR)/slice_func_fast.latency \
  constraints/vcat_slice_budgets.tcl constraints/vcat_slice_func.sdc scripts/budget_view
	scripts/budget_view $< constraints/vcat_slice_budgets.tcl $$(awk '{print $$4}' $(word 2,$^)) hold \
	  constraints/vcat_slice_func.sdc $(BUDGET_HOLD_EASE) $@
