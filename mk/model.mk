# MODEL SETTINGS

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16

# Each mutation sets one design knob of a model; every one of them must give a counterexample.
DICT_MUTANTS := BYPASS_DEPTH=1 BYPASS_DEPTH=0 FORWARD_STATE=0 MASK_FRESH=0 CLEAR_WINS=0
PROTOCOL_MUTANTS := EARLY_ROOM=PIPELINE-1 FLUSH_WAITS=0 ARM_WAITS=0 READ_WAITS=1 \
	MERGE_BETWEEN_FRAMES=0 PIPELINE_RUNS_ALONE=0

.PHONY: model model-test

# MURPHI RUNS

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

model: $(MODEL_BUILD)/dict_pipeline.verifier $(MODEL_BUILD)/capture_protocol.verifier
	@set -e; \
	for name in dict_pipeline capture_protocol; do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -m5 -E "error|failed|violated|undefined|deadlock" $$log || true; \
	    echo "MODEL FAIL $$name (exit $$status, $$seconds s)"; exit 1; \
	  fi; \
	  echo "MODEL PASS $$name: $$(grep -E '^[[:space:]]+[0-9]+ states' $$log | tr -s ' \t' ' ') $$seconds s"; \
	done
	@set -e; \
	for entry in $(addprefix dict_pipeline:,$(DICT_MUTANTS)) $(addprefix capture_protocol:,$(PROTOCOL_MUTANTS)); do \
	  name=$${entry%%:*}; setting=$${entry#*:}; knob=$${setting%%=*}; value=$${setting#*=}; \
	  mutant=$(MODEL_BUILD)/$$name-$$knob-$$(echo $$value | tr -c 'A-Za-z0-9\n' '_'); \
	  sed "s/^  $$knob: .*;/  $$knob: $$value;/" model/$$name.m > $$mutant.m; \
	  if cmp -s model/$$name.m $$mutant.m || ! grep -q "^  $$knob: $$value;" $$mutant.m; then \
	    echo "MODEL FAIL mutant $$name $$setting did not apply"; exit 1; \
	  fi; \
	  rumur $(RUMUR_FLAGS) --quiet --output $$mutant.c $$mutant.m; \
	  $(MODEL_CC) -o $$mutant.verifier $$mutant.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $$mutant.verifier > $$mutant.log 2>&1 || status=$$?; \
	  finding=$$(grep -m1 -E "Assertion failed|invariant .* failed|violated|read of undefined|deadlock" $$mutant.log | tr -s ' \t' ' '); \
	  if [ $$status -ne 1 ] || [ -z "$$finding" ]; then \
	    echo "MODEL FAIL mutant $$name $$setting found nothing (exit $$status)"; exit 1; \
	  fi; \
	  echo "MODEL MUTANT $$name $$setting:$$finding"; \
	done

# REFERENCE MODEL TESTS

model-test:
	cd model && python3 -m pytest -q -p no:cacheprovider test_trc_model.py
