# Protocol models

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

MODELS := messages pipeline

# Rules and bypasses that a fault run turns off, and a phrase of the failure
# that each must then give
messages_SWITCHES := PHASE_FROM_ENTRY LINK_RESET_CLEARS CLEAR_EVERY_HIT
pipeline_SWITCHES := TAIL_BYPASS INSERT_BYPASS CLEAR_BYPASS HIST_BYPASS INSERT_OVER_CLEAR

PHASE_FROM_ENTRY_FAILURE := flagged although no event of its queue was missed
LINK_RESET_CLEARS_FAILURE := latency across a link reset
CLEAR_EVERY_HIT_FAILURE := entry of a completed command left in the table
TAIL_BYPASS_FAILURE := tail or phase check differs
INSERT_BYPASS_FAILURE := lookup differs
CLEAR_BYPASS_FAILURE := insert place differs
HIST_BYPASS_FAILURE := histogram bin lost an update
INSERT_OVER_CLEAR_FAILURE := table matches the in-order table

FAULT_RUNS := $(foreach model,$(MODELS),$(addprefix $(model)-without-,$($(model)_SWITCHES)))

.PHONY: all faults clean $(MODELS) $(FAULT_RUNS)

# Keep to one verifier at a time, since each full run takes 4 threads
.NOTPARALLEL:

all: $(MODELS) faults

faults: $(FAULT_RUNS)

$(BUILD):
	mkdir -p $@

# Check a model at full size
$(MODELS): | $(BUILD)
	@echo "== $@: generating the verifier"
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$@.c $@.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "== $@: checking, at most $(TIME_LIMIT) s"
	timeout $(TIME_LIMIT) $(BUILD)/$@ | tee $(BUILD)/$@.log
	@echo "== $@: passed"

# Turn one switch off and expect the checker to find the fault. One thread
# gives the shortest counterexample.
$(FAULT_RUNS): MODEL = $(firstword $(subst -without-, ,$@))
$(FAULT_RUNS): SWITCH = $(lastword $(subst -without-, ,$@))
$(FAULT_RUNS): | $(BUILD)
	@echo "== $@: expecting \"$($(SWITCH)_FAILURE)\""
	sed 's/^  $(SWITCH): true;/  $(SWITCH): false;/' $(MODEL).m > $(BUILD)/$@.m
	grep -q '^  $(SWITCH): false;' $(BUILD)/$@.m
	$(RUMUR) --quiet --threads 1 --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@if timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log; then \
	  echo "== $@: FAILED, the checker found no fault"; \
	  exit 1; \
	fi
	@if ! grep -q '$($(SWITCH)_FAILURE)' $(BUILD)/$@.log; then \
	  tail -n 20 $(BUILD)/$@.log; \
	  echo "== $@: FAILED, the checker stopped for another reason"; \
	  exit 1; \
	fi
	grep -E '^(Startstate|Rule)|failed' $(BUILD)/$@.log
	@echo "== $@: fault found as expected"

clean:
	rm -rf $(BUILD)
