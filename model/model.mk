# MODEL CHECKING
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= $(or $(THREADS),4)
MODEL_CFLAGS  := -O2 -mcx16
RUMUR         ?= rumur
MODEL_NAMES   := lcas_message residue_pipeline

.PHONY: model model-cases
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

$(MODEL_BUILD)/%.c: model/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A failing model prints the end of its counterexample and stops make.
define model_run
	$(MODEL_BUILD)/$(1).verifier > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -E "No error found|states, " $(MODEL_BUILD)/$(1).log
endef

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	$(call model_run,lcas_message)
	$(call model_run,residue_pipeline)

# COUNTEREXAMPLES
# Each case flips one switch of a model and must fail with its own message.
# One thread keeps the trace the shortest one, as model/README.rst gives it.
define model_case
	mkdir -p $(MODEL_BUILD)/cases
	sed 's/$(3)/$(4)/' model/$(2).m > $(MODEL_BUILD)/cases/$(1).m
	grep -q '$(4)' $(MODEL_BUILD)/cases/$(1).m
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $(MODEL_BUILD)/cases/$(1).c $(MODEL_BUILD)/cases/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/cases/$(1).verifier $(MODEL_BUILD)/cases/$(1).c -lpthread
	! $(MODEL_BUILD)/cases/$(1).verifier > $(MODEL_BUILD)/cases/$(1).log 2>&1
	grep -q '$(5)' $(MODEL_BUILD)/cases/$(1).log
	@echo "model case $(1): $(5)"
endef

model-cases:
	$(call model_case,busy_two_multiframes,lcas_message,BUSY_QUARTERS: 10,BUSY_QUARTERS: 8,switch lasted longer than its bound)
	$(call model_case,late_mfs,lcas_message,LATE_MFS: false,LATE_MFS: true,beat looked up in a page other than)
	$(call model_case,idle_flip_first_pulse,lcas_message,IDLE_FLIP_PULSES: 2,IDLE_FLIP_PULSES: 1,beat of the old multiframe after the idle switch)
	$(call model_case,flip_before_writes,lcas_message,FLIP_BEFORE_WRITES: false,FLIP_BEFORE_WRITES: true,incomplete set discarded at the switch)
	$(call model_case,flip_before_reads,lcas_message,FLIP_BEFORE_READS: false,FLIP_BEFORE_READS: true,staging row written while its set is unread)
	$(call model_case,release_at_start,lcas_message,RELEASE_AT_START: false,RELEASE_AT_START: true,set read out of order)
	$(call model_case,read_any_order,lcas_message,READ_ANY_ORDER: false,READ_ANY_ORDER: true,set read out of order)
	$(call model_case,write_while_busy,lcas_message,WRITE_WHILE_BUSY: false,WRITE_WHILE_BUSY: true,standby write reached a slice with a switch pending)
	$(call model_case,request_while_busy,lcas_message,REQUEST_WHILE_BUSY: false,REQUEST_WHILE_BUSY: true,second request reached the sequencer)
	$(call model_case,forward_two,residue_pipeline,FORWARD_DEPTH: 3,FORWARD_DEPTH: 2,piece merged onto a stale residue)
	$(call model_case,oldest_match,residue_pipeline,OLDEST_MATCH: false,OLDEST_MATCH: true,piece merged onto a stale residue)
