# Protocol models, checked with rumur outside CI

RUMUR ?= rumur
CC ?= cc
CFLAGS := -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model

LIVENESS_FAILURE := liveness property "DMA request eventually granted" violated

.PHONY: all messages messages-starvation messages-eco messages-eco-traffic pipeline clean

all: messages messages-starvation messages-eco messages-eco-traffic pipeline

# model variants, made by rewriting the switch constants
$(BUILD)/messages.m: vlsu_messages.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/messages_starvation.m: vlsu_messages.m
	mkdir -p $(BUILD)
	sed 's/^  STREAMING : false;/  STREAMING : true;/' $< > $@

$(BUILD)/messages_eco.m: vlsu_messages.m
	mkdir -p $(BUILD)
	sed 's/^  STREAMING : false;/  STREAMING : true;/; s/^  ECO_GUARD : false;/  ECO_GUARD : true;/' $< > $@

$(BUILD)/messages_eco_traffic.m: vlsu_messages.m
	mkdir -p $(BUILD)
	sed 's/^  ECO_GUARD : false;/  ECO_GUARD : true;/' $< > $@

$(BUILD)/pipeline.m: vlsu_pipeline.m
	mkdir -p $(BUILD)
	cp $< $@

# verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/messages_starvation.c: $(BUILD)/messages_starvation.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

.SECONDEXPANSION:

# A passing run must say so, and every run has a time limit.
messages pipeline messages-eco messages-eco-traffic: %: $(BUILD)/$$(subst -,_,%)
	timeout $(TIME_LIMIT) $< > $<.log 2>&1 || { tail -n 60 $<.log; exit 1; }
	grep -q 'No error found' $<.log
	grep -E 'states, .* rules fired' $<.log

# The base revision lets loads hold DMA off for ever. This run passes only
# when the grant liveness property is the one error found.
messages-starvation: $(BUILD)/messages_starvation
	! timeout $(TIME_LIMIT) $< > $<.log 2>&1
	grep -q '$(LIVENESS_FAILURE)' $<.log
	grep -q '^	1 error(s) found' $<.log
	grep -E 'states, .* rules fired' $<.log
	@echo "expected liveness failure found"

clean:
	rm -rf $(BUILD)
