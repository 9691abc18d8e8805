# Murphi models of the storage protocol

SHELL := /bin/bash
BUILD ?= ../build/model
THREADS ?= 2
TIMEOUT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
RUMUR_FLAGS := --quiet --threads $(THREADS) --pack-state off

# A copy named MODEL-on-A+B-no-C turns switches A and B on and C off.
BSTEP := evs_pipeline-on-REFILL_FIRST
MODELS := evs_messages evs_pipeline $(BSTEP)

# each variant turns off the switches joined by '+'; every one must fail
PIPELINE_FAILS := DR1_FIX DR2_FIX+IDLE_RETEST DR3_FIX DR4_FIX+FOREIGN MISS_WAIT \
                  REFILL_HOLD SWAP_AGE FOREIGN_GAP
MESSAGES_FAILS := DR3_FIX DR4_FIX MISS_RECHECK WRITE_ORDER
BSTEP_FAILS := REFILL_SELECT REFILL_HOLD FOREIGN_GAP
VARIANTS := $(PIPELINE_FAILS:%=evs_pipeline-no-%) $(MESSAGES_FAILS:%=evs_messages-no-%) \
            $(BSTEP_FAILS:%=$(BSTEP)-no-%)

# switches that the model shows to be redundant; these must still pass
PIPELINE_HOLDS := DR2_FIX IDLE_RETEST
BSTEP_HOLDS := SKID_THRESHOLD SKID_THRESHOLD+REFILL_HOLD
HOLDS := $(PIPELINE_HOLDS:%=evs_pipeline-no-%) $(BSTEP_HOLDS:%=$(BSTEP)-no-%)

.PHONY: all fixes clean
.SECONDARY:
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.pass)

fixes: $(VARIANTS:%=$(BUILD)/%.fail) $(HOLDS:%=$(BUILD)/%.pass)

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

# Copy with switches turned. Each switch must exist with the other value,
# and a variant must report an error within the time limit.
.SECONDEXPANSION:
$(BUILD)/%.m: $$(firstword $$(subst -, ,$$*)).m | $(BUILD)
	cp $< $@
	for word in $(wordlist 2,99,$(subst -, ,$(subst +, ,$*))); do \
	  case $$word in \
	    on) from=false; to=true ;; \
	    no) from=true; to=false ;; \
	    *) grep -q "^  $$word: $$from;" $@ \
	         || { echo "no switch $$word: $$from in $<"; exit 1; }; \
	       sed -i "s/^  $$word: $$from;/  $$word: $$to;/" $@ ;; \
	  esac; \
	done

$(BUILD)/%.fail: $(BUILD)/%.bin
	( time timeout $(TIMEOUT) $< ) > $(BUILD)/$*.log 2>&1; \
	  rc=$$?; test $$rc -eq 1 || { echo "$*: expected an error, exit $$rc"; exit 1; }
	grep -q "error(s) found" $(BUILD)/$*.log
	grep -A2 "error trace for" $(BUILD)/$*.log | tail -1 | tee $@
	grep -E "states, .* rules fired|^real" $(BUILD)/$*.log | tee -a $@

clean:
	rm -rf $(BUILD)
