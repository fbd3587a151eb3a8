# Protocol models

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := messages messages_repartition pipeline

RUMUR ?= rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection off
MURPHI_CC ?= cc
MURPHI_CFLAGS := -std=c11 -O2 -mcx16
MURPHI_SECONDS := 300

.PHONY: model

# Run the checkers one after another to keep within four threads
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.bin)
	@for name in $(MURPHI_MODELS); do \
	  echo "model $$name: checking"; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/$$name.bin > $(MURPHI_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired' $(MURPHI_BUILD)/$$name.log | sed 's/^[[:space:]]*/  /'; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAILED, ran past $(MURPHI_SECONDS) s"; exit 1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$$name.log; then \
	    grep -E -A1 'error trace for the error' $(MURPHI_BUILD)/$$name.log | tail -n 1; \
	    echo "model $$name: FAILED, trace in $(MURPHI_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model $$name: passed in $$(( $$(date +%s) - start )) s"; \
	done

# Make the repartition configuration from the message model
$(MURPHI_BUILD)/messages_repartition.m: $(MURPHI_DIR)/messages.m | $(MURPHI_BUILD)
	sed 's/^  REPARTITION: false;/  REPARTITION: true;/' $< > $@
	grep -q '^  REPARTITION: true;' $@

$(MURPHI_BUILD)/messages.c: $(MURPHI_DIR)/messages.m
$(MURPHI_BUILD)/messages_repartition.c: $(MURPHI_BUILD)/messages_repartition.m
$(MURPHI_BUILD)/pipeline.c: $(MURPHI_DIR)/pipeline.m

$(MURPHI_BUILD)/%.c: | $(MURPHI_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $(filter %.m,$^)

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

$(MURPHI_BUILD):
	mkdir -p $@
