# Update protocol models

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SUFFIXES:

RUMUR ?= rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
THREADS ?= 4
BUILD ?= ../build/model
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --colour off

MODELS := relocation pipeline

# Bad variants: model, rule as written, rule broken, error expected
VARIANTS := same_slot fresh_rows shared_phase copy_edge slot_edge

same_slot_MODEL := relocation
same_slot_RULE := SAME_SLOT_RULE: true
same_slot_BROKEN := SAME_SLOT_RULE: false
same_slot_ERROR := lookup finds every present key with its value

fresh_rows_MODEL := relocation
fresh_rows_RULE := FRESH_ROWS: true
fresh_rows_BROKEN := FRESH_ROWS: false
fresh_rows_ERROR := lookup finds every present key with its value

shared_phase_MODEL := pipeline
shared_phase_RULE := SHARED_PHASE: true
shared_phase_BROKEN := SHARED_PHASE: false
shared_phase_ERROR := single-port collision

copy_edge_MODEL := pipeline
copy_edge_RULE := COPY_AT_ONE_EDGE: true
copy_edge_BROKEN := COPY_AT_ONE_EDGE: false
copy_edge_ERROR := lookup sees an update of a later slot

slot_edge_MODEL := pipeline
slot_edge_RULE := UPDATE_DELAY: 2
slot_edge_BROKEN := UPDATE_DELAY: 1
slot_edge_ERROR := single-port collision

.PHONY: all models variants setup $(MODELS) $(VARIANTS)

all: models variants

models: $(MODELS)

variants: $(VARIANTS)

setup:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "model: $(CC) not found"; exit 1; }
	@mkdir -p $(BUILD)

# Check each model as written
$(MODELS): %: setup
	@echo "model $*: generating and compiling"
	@$(RUMUR) $(RUMUR_FLAGS) $*.m --output $(BUILD)/$*.c > $(BUILD)/$*.gen.log 2>&1 || { cat $(BUILD)/$*.gen.log; exit 1; }
	@$(CC) $(CFLAGS) $(BUILD)/$*.c -lpthread -o $(BUILD)/$*
	@echo "model $*: checking"
	@start=$$(date +%s); \
	  $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E 'cover|states,' $(BUILD)/$*.log | sed 's/^\s*/  /'; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	    grep -v '^\s*thread' $(BUILD)/$*.log | tail -60; \
	    echo "model $*: FAILED, see $(BUILD)/$*.log"; exit 1; \
	  fi; \
	  echo "model $*: passed in $$seconds s"

# Check that each broken rule is caught
$(VARIANTS): %: setup
	@echo "variant $*: breaking $($*_MODEL) ($($*_BROKEN))"
	@sed 's/^  $($*_RULE);/  $($*_BROKEN);/' $($*_MODEL).m > $(BUILD)/$*.m
	@grep -q '^  $($*_BROKEN);' $(BUILD)/$*.m || { echo "variant $*: rule '$($*_RULE)' not found in $($*_MODEL).m"; exit 1; }
	@$(RUMUR) $(RUMUR_FLAGS) $(BUILD)/$*.m --output $(BUILD)/$*.c > $(BUILD)/$*.gen.log 2>&1 || { cat $(BUILD)/$*.gen.log; exit 1; }
	@$(CC) $(CFLAGS) $(BUILD)/$*.c -lpthread -o $(BUILD)/$*
	@if $(BUILD)/$* > $(BUILD)/$*.log 2>&1; then \
	    echo "variant $*: FAILED, the broken rule was not caught"; exit 1; \
	  fi
	@grep -q '$($*_ERROR)' $(BUILD)/$*.log || { \
	    grep -v '^\s*thread' $(BUILD)/$*.log | tail -40; \
	    echo "variant $*: FAILED, stopped on another error"; exit 1; }
	@echo "variant $*: caught ($($*_ERROR)), trace in $(BUILD)/$*.log"
