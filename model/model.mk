MODEL_DIR = $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 270
MODEL_CC ?= cc
MODEL_CFLAGS = -std=c11 -O2 -mcx16
PY3GPP_VERSION = 0.6.0

.PHONY: model model-seeded model-test model-rumur model-python

model-rumur:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }

# generate, compile and run one verifier: name, source, expected outcome
# (pass, or a pattern for the error that a seeded fault must raise)
define run_model
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1).c $(2)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@rc=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || rc=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*//'); \
	found=$$(grep -A2 'error trace for the error' $(MODEL_DIR)/$(1).log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	if [ $$rc -eq 124 ]; then \
	  echo "$(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$(3)" = pass ]; then \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log && [ -n "$$summary" ]; then \
	    echo "$(1): pass, $$summary"; \
	  else \
	    echo "$(1): FAIL (exit $$rc) $$found"; exit 1; \
	  fi; \
	elif [ $$rc -eq 1 ] && [ -n "$$found" ] && echo "$$found" | grep -qE '$(3)'; then \
	  echo "$(1): seeded fault found as expected: $$found"; \
	else \
	  echo "$(1): FAIL, expected '$(3)', got exit $$rc $$found"; exit 1; \
	fi
endef

model: model-rumur
	$(call run_model,harq_protocol,model/harq_protocol.m,pass)
	$(call run_model,ctrl_pipeline,model/ctrl_pipeline.m,pass)

# each model must reject a release that takes effect while its process is busy
SEEDED_HARQ = s/^    elsif busy(table\[p\]) then$$/    elsif table[p].state = INGESTING then/
SEEDED_CTRL = s/^    elsif busy(e) then$$/    elsif e.state = INGESTING then/

model-seeded: model-rumur
	@mkdir -p $(MODEL_DIR)
	sed '$(SEEDED_HARQ)' model/harq_protocol.m > $(MODEL_DIR)/harq_seeded.m
	sed '$(SEEDED_CTRL)' model/ctrl_pipeline.m > $(MODEL_DIR)/ctrl_seeded.m
	@! cmp -s model/harq_protocol.m $(MODEL_DIR)/harq_seeded.m || { echo "model-seeded: the fault was not applied to harq_protocol"; exit 1; }
	@! cmp -s model/ctrl_pipeline.m $(MODEL_DIR)/ctrl_seeded.m || { echo "model-seeded: the fault was not applied to ctrl_pipeline"; exit 1; }
	$(call run_model,harq_seeded,$(MODEL_DIR)/harq_seeded.m,freeing a block that is not idle)
	$(call run_model,ctrl_seeded,$(MODEL_DIR)/ctrl_seeded.m,idle_pages|idle page count)

model-python:
	@$(PYTHON) -c 'import importlib.metadata as m, sys; sys.exit(m.version("py3gpp") != "$(PY3GPP_VERSION)")' 2> /dev/null \
	  || $(PYTHON) -m pip install -q py3gpp==$(PY3GPP_VERSION)
	@$(PYTHON) -c 'import pytest' 2> /dev/null || $(PYTHON) -m pip install -q pytest
	@$(PYTHON) -c 'import numpy, pytest, py3gpp'

model-test: model-python
	$(PYTHON) -m pytest -q model/test_model.py
