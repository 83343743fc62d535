ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/units/back_end
HERE  := tests/units/back_end

THREADS ?= 4

VERILATOR_FLAGS := --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique

SEEDS ?= 1 2 3 4

.PHONY: all lint bench table review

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

# THROUGHPUT TABLE
# The whole table takes a few seconds in one process, so it is not split.
# The simulator stops at its first $error unless told otherwise, and the
# higher limit lets every case report its own checks.
TABLE_LOG := $(BUILD)/table.log

table: $(BUILD)/Vtb_back_end
	cd $(ROOT) && timeout 300 $< +verilator+rand+reset+2 +verilator+error+limit+1000 +mode=table > $(TABLE_LOG) 2>&1; \
	  echo "exit $$?" >> $(TABLE_LOG)
	@grep '^TABLE ' $(TABLE_LOG) || true
	@grep -E '%Error|%Fatal|^table:|^exit' $(TABLE_LOG) | head -40
	@grep -qx 'exit 0' $(TABLE_LOG) && grep -qx 'PASS back_end' $(TABLE_LOG)

# REVIEW RUNS
# A run is named mode.seed, and each writes its own log ending in its exit status.
REVIEW       := $(BUILD)/review
REVIEW_SEEDS ?= 1 2 3 4 5 6 7 8
REVIEW_MODES := span_sweep span_random paced_40 paced_70 paced_100 random_cov event_random
REVIEW_RUNS  := $(foreach mode,$(REVIEW_MODES),$(addprefix $(mode).,$(REVIEW_SEEDS)))

review_span_sweep   := +mode=span_sweep
review_span_random  := +mode=span_random
review_paced_40     := +mode=paced_random +allow=40
review_paced_70     := +mode=paced_random +allow=70
review_paced_100    := +mode=paced_random +allow=100
review_random_cov   := +mode=random_cov
review_event_random := +mode=event_random +runs=48

review_seed = $(subst .,,$(suffix $*))

$(REVIEW)/%.log: $(BUILD)/Vtb_back_end
	mkdir -p $(REVIEW)
	cd $(ROOT) && timeout 600 $< +verilator+rand+reset+2 +verilator+seed+$(review_seed) +seed=$(review_seed) \
	  $(review_$(basename $*)) > $@.part 2>&1; echo "exit $$?" >> $@.part
	mv $@.part $@

review: $(BUILD)/Vtb_back_end
	rm -rf $(REVIEW)
	$(MAKE) --no-print-directory -j $(THREADS) $(REVIEW_RUNS:%=$(REVIEW)/%.log) > $(BUILD)/review.log
	@failed=0; \
	for run in $(REVIEW_RUNS); do \
	  log=$(REVIEW)/$$run.log; \
	  status=PASS; \
	  grep -qx 'exit 0' $$log || { status=FAIL; failed=$$((failed + 1)); }; \
	  figures=$$(sed -n -e 's/^FIGURE span_[a-z]* //p' -e 's/^COUNTS [a-z_]* //p' -e 's/^paced random: //p' $$log | tr '\n' ' '); \
	  printf '%-16s %s %s\n' $$run $$status "$$figures"; \
	done; \
	echo "review: $$failed of $(words $(REVIEW_RUNS)) runs failed"; \
	test $$failed -eq 0
