# Model checks of the message protocol and the slice pipeline (make model)

MODEL_NAMES := messages pipeline
MODEL_BUILD ?= build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16 -pthread

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)
	@set -e; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name: checking"; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.checker > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, no result within $(MODEL_TIMEOUT) s"; \
	    exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -v "^[[:space:]]*thread [0-9]" $$log | tail -n 60; \
	    echo "model $$name: FAIL, see $$log"; \
	    exit 1; \
	  fi; \
	  echo "model $$name: PASS, $$(grep -A 2 'State Space Explored' $$log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<
