# BIST ON THE NETLIST
# The top's netlist runs with the slice netlist in its four instances, from unknown state.
BIST_TOP_NETLIST ?= build/vcat_sink/final.v
BIST_SLICE_NETLIST ?= build/vcat_slice/final.v
BIST_DIR ?= build/vcat_sink/bist_netlist
BIST_LIMIT := 12000
BIST_PLUSARGS := +test=bist +seed=6
BIST_MACROS := $(foreach slice,0 1 2 3,$(foreach macro,0 1 2 3 4 5 6,bist-macro-$(slice)-$(macro)))

# $(call bist_sim,NAME,SLICE NETLIST,PLUSARGS)
bist_sim = $(call four_state_sim,vcat_sink_tb,-f tests/gates/bist_netlist.f $(BIST_TOP_NETLIST) $(2) $(3)) \
  > $(BIST_DIR)/$(1).log 2>&1

# $(call bist_pass,LOG)
bist_pass = { grep -q "^BENCH PASS" $(1) && test -n "$$(sed -n 's/^FIGURE bist_cycles //p' $(1))" \
  && test "$$(sed -n 's/^FIGURE bist_cycles //p' $(1))" -le $(BIST_LIMIT); }

.PHONY: bist-netlist bist-netlist-test bist-netlist-files
bist-netlist-files:
	@for netlist in $(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST); do \
	  test -f $$netlist || { echo "bist-netlist: no netlist $$netlist"; exit 1; }; done
	mkdir -p $(BIST_DIR)

bist-netlist: bist-netlist-files $(BIST_MACROS)
	start=$$(date +%s); $(call bist_sim,clean,$(BIST_SLICE_NETLIST),$(BIST_PLUSARGS)) \
	  || { tail -20 $(BIST_DIR)/clean.log; exit 1; }; echo "TIME bist_netlist clean $$(( $$(date +%s) - start )) s"
	$(call bist_pass,$(BIST_DIR)/clean.log) \
	  || { grep -m5 -e "^BENCH" -e "^FIGURE" $(BIST_DIR)/clean.log; echo "$@: no BENCH PASS within $(BIST_LIMIT) cycles"; exit 1; }
	grep -h "^FIGURE bist_cycles" $(BIST_DIR)/clean.log

# Each macro in turn reads one bit stuck at 1, and the run passes only where BIST_RESULT shows that
# macro's bit alone. Address and bit change from macro to macro and stay within 256 words.
bist_slice = $(word 1,$(subst -, ,$*))
bist_macro = $(word 2,$(subst -, ,$*))
bist-macro-%: bist-netlist-files
	@index=$$((7 * $(bist_slice) + $(bist_macro))); fault=$(bist_slice),$(bist_macro),$$((9 * index)),$$index; \
	  $(call bist_sim,macro_$*,$(BIST_SLICE_NETLIST),+test=bist_fault +sram_fault=$$fault) \
	  || { tail -20 $(BIST_DIR)/macro_$*.log; exit 1; }
	@grep -q "^SRAM model: slice $(bist_slice) macro $(bist_macro) " $(BIST_DIR)/macro_$*.log \
	  || { echo "$@: no SRAM model took the fault"; exit 1; }
	@$(call bist_pass,$(BIST_DIR)/macro_$*.log) \
	  || { grep -m5 -e "^BENCH" -e "^FIGURE" $(BIST_DIR)/macro_$*.log; echo "$@: no BENCH PASS within $(BIST_LIMIT) cycles"; exit 1; }
	@echo "$@: BIST_RESULT shows slice $(bist_slice) macro $(bist_macro) alone"

# The clean run must fail once residue 1 of slice 3 reads bit 31 of its last word as 1, with
# BIST_RESULT showing bit 27 alone. With the slice's fail outputs of macros 3 and 4 crossed, a
# fault in macro 4 of slice 1 must show as macro 3 (bit 10 for bit 11).
BIST_FAULT := 3,6,255,31
BIST_CASE := tests/cases/bist/crossed_result.sed
BIST_CROSSED_FAULT := 1,4,99,11
bist-netlist-test: bist-netlist-files
	! $(call bist_sim,fault,$(BIST_SLICE_NETLIST),$(BIST_PLUSARGS) +sram_fault=$(BIST_FAULT))
	grep -q "^SRAM model: slice 3 macro 6 " $(BIST_DIR)/fault.log
	grep -m1 "^BENCH FAIL: BIST_RESULT (028) reads 08000000, expected 00000000" $(BIST_DIR)/fault.log
	! $(call bist_pass,$(BIST_DIR)/fault.log)
	sed -f $(BIST_CASE) $(BIST_SLICE_NETLIST) > $(BIST_DIR)/crossed_slice.v
	! cmp -s $(BIST_SLICE_NETLIST) $(BIST_DIR)/crossed_slice.v || { echo "bist-netlist-test: $(BIST_CASE) changed nothing"; exit 1; }
	! $(call bist_sim,crossed,$(BIST_DIR)/crossed_slice.v,+test=bist_fault +sram_fault=$(BIST_CROSSED_FAULT))
	grep -q "^SRAM model: slice 1 macro 4 " $(BIST_DIR)/crossed.log
	grep -m1 "^BENCH FAIL: BIST_RESULT (028) reads 00000400, expected 00000800" $(BIST_DIR)/crossed.log
	! $(call bist_pass,$(BIST_DIR)/crossed.log)
