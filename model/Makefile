# Murphi models of the storage protocol

SHELL := /bin/bash
BUILD ?= ../build/model
THREADS ?= 2
TIMEOUT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
RUMUR_FLAGS := --quiet --threads $(THREADS) --pack-state off

MODELS := evs_messages evs_pipeline

# each variant turns off the switches joined by '+'; every one must fail
PIPELINE_FAILS := DR1_FIX DR2_FIX+IDLE_RETEST DR3_FIX DR4_FIX+FOREIGN MISS_WAIT \
                  REFILL_HOLD SWAP_AGE
MESSAGES_FAILS := DR3_FIX DR4_FIX MISS_RECHECK WRITE_ORDER
VARIANTS := $(PIPELINE_FAILS:%=evs_pipeline-no-%) $(MESSAGES_FAILS:%=evs_messages-no-%)

# switches that the model shows to be redundant; these must still pass
PIPELINE_HOLDS := DR2_FIX IDLE_RETEST

.PHONY: all fixes clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

fixes: $(VARIANTS:%=$(BUILD)/%.fail) $(PIPELINE_HOLDS:%=$(BUILD)/evs_pipeline-no-%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 and says so; a timeout fails.
$(BUILD)/%.pass: $(BUILD)/%.bin
	( time timeout $(TIMEOUT) $< ) > $(BUILD)/$*.log 2>&1 \
	  || { tail -40 $(BUILD)/$*.log; echo "$*: error, deadlock or timeout"; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states, .* rules fired|^real" $(BUILD)/$*.log | tee $@

# Variant with switches off. The copy must differ from the model, and the
# verifier must report an error within the time limit.
.SECONDEXPANSION:
$(BUILD)/%.m: $$(word 1,$$(subst -no-, ,$$*)).m | $(BUILD)
	cp $< $@
	for s in $(subst +, ,$(word 2,$(subst -no-, ,$*))); do \
	  sed -i "s/^  $$s: true;/  $$s: false;/" $@; \
	  grep -q "^  $$s: false;" $@ || { echo "no switch $$s in $<"; exit 1; }; \
	done

$(BUILD)/%.fail: $(BUILD)/%.bin
	( time timeout $(TIMEOUT) $< ) > $(BUILD)/$*.log 2>&1; \
	  rc=$$?; test $$rc -eq 1 || { echo "$*: expected an error, exit $$rc"; exit 1; }
	grep -q "error(s) found" $(BUILD)/$*.log
	grep -A2 "error trace for" $(BUILD)/$*.log | tail -1 | tee $@
	grep -E "states, .* rules fired|^real" $(BUILD)/$*.log | tee -a $@

clean:
	rm -rf $(BUILD)
