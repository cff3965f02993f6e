# Murphi models

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model
CASES ?= ../tests/cases

MODELS := cte_messages cte_bank_pipeline
FAULTS := $(basename $(notdir $(wildcard $(CASES)/model_*.patch)))

# The message model has a rule that stutters in its idle state, so only
# states without any enabled rule count as deadlocks.
DEADLOCK_cte_messages := stuck
DEADLOCK_cte_bank_pipeline := stuttering

base_of = $(if $(findstring model_bank_,$(1)),cte_bank_pipeline,cte_messages)

.SECONDARY:

.PHONY: model check faults clean $(MODELS:%=check-%) $(FAULTS:%=fault-%)

model: check faults

check: $(MODELS:%=check-%)

faults: $(FAULTS:%=fault-%)
	@if [ -z "$(FAULTS)" ]; then echo "model: no broken variants found in $(CASES)"; exit 1; fi
	@echo "model: every broken variant was caught"

# Generate and compile the verifiers
$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	@echo "model: generating $@"
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/faults/%.m: $(CASES)/%.patch
	@mkdir -p $(BUILD)/faults
	@echo "model: applying $<"
	cp $(call base_of,$*).m $@
	patch --silent --no-backup-if-mismatch $@ $<

$(BUILD)/faults/%.c: $(BUILD)/faults/%.m
	@echo "model: generating $@"
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection $(DEADLOCK_$(call base_of,$*)) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	@echo "model: compiling $@"
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run each model, which must find no error within the time limit
$(MODELS:%=check-%): check-%: $(BUILD)/%.bin
	@echo "model: checking $*"
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$*.bin > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "states, [0-9]+ rules fired" $(BUILD)/$*.log | sed -e 's/^[[:space:]]*/model: $*: /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model: $* FAILED (exit $$status), see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model: $* passed"

# Run each broken variant, which must fail with one of its expected errors.
# The verifier threads race, so the first error found can differ between runs.
$(FAULTS:%=fault-%): fault-%: $(BUILD)/faults/%.bin
	@echo "model: checking broken variant $*"
	@sed -n -e 's/^Expect: //p' $(CASES)/$*.patch > $(BUILD)/faults/$*.expect; \
	timeout $(TIME_LIMIT) $(BUILD)/faults/$*.bin > $(BUILD)/faults/$*.log 2>&1; \
	found=$$(grep -oF -f $(BUILD)/faults/$*.expect $(BUILD)/faults/$*.log | head -n 1); \
	if [ -s $(BUILD)/faults/$*.expect ] && grep -q "error(s) found" $(BUILD)/faults/$*.log && [ -n "$$found" ]; then \
	  echo "model: $* fails as expected: $$found"; \
	else \
	  echo "model: $* was not caught, see $(BUILD)/faults/$*.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
