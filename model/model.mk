# PROTOCOL MODELS
MODEL_BUILD := build/model
MODEL_NAMES := link_protocol release_pipeline
MODEL_TIME_LIMIT := 300
RUMUR_FLAGS := --threads 2 --pack-state off
MODEL_CFLAGS := -O2 -mcx16
MUTANT_TIME_LIMIT := 1800
MUTANT_RUMUR_FLAGS := --threads 1 --pack-state off

.PHONY: model model-mutants

# Rumur's verifier exits 0 after some failed liveness checks, so the log is read as well.
model:
	mkdir -p $(MODEL_BUILD)
	python3 model/wce_reference.py --selftest
	for name in $(MODEL_NAMES); do \
	  rumur $(RUMUR_FLAGS) model/$$name.m --output $(MODEL_BUILD)/$$name.c || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -v "^\s*$$" $(MODEL_BUILD)/$$name.log | grep -v "liveness constraints proved" | tail -40; \
	    echo "MODEL FAIL $$name (exit $$status, log $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  echo "MODEL PASS $$name: $$(grep 'rules fired in' $(MODEL_BUILD)/$$name.log | tail -1 | tr -s ' \t' ' ')"; \
	done

# Each patch in tests/cases/model breaks one rule of the specification, and its model must
# then report an error that the pattern on the patch's first line matches. One thread keeps
# the search order, and so the first error found, the same from run to run.
model-mutants:
	mkdir -p $(MODEL_BUILD)/mutants
	for patch in tests/cases/model/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  model=$$(sed -n 's/^+++ \([^ \t]*\).*/\1/p' $$patch | head -1); \
	  expected=$$(sed -n '1s/^Expect: //p' $$patch); \
	  patch --quiet -o - $$model $$patch > $(MODEL_BUILD)/mutants/$$name.m || exit 1; \
	  rumur $(MUTANT_RUMUR_FLAGS) $(MODEL_BUILD)/mutants/$$name.m --output $(MODEL_BUILD)/mutants/$$name.c || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/mutants/$$name $(MODEL_BUILD)/mutants/$$name.c -lpthread || exit 1; \
	  timeout $(MUTANT_TIME_LIMIT) $(MODEL_BUILD)/mutants/$$name > $(MODEL_BUILD)/mutants/$$name.log 2>&1; \
	  if ! grep -q -E "$$expected" $(MODEL_BUILD)/mutants/$$name.log; then \
	    echo "MUTANT SURVIVED $$name: no \"$$expected\" in $(MODEL_BUILD)/mutants/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "MUTANT CAUGHT $$name: $$expected"; \
	done
