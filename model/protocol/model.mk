MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_RUN := $(MODEL_DIR)/run_model.sh

.PHONY: model model-variants model-test

# BOTH MODELS
model:
	$(MODEL_RUN) --deadlock stuck $(MODEL_DIR)/messages.m $(MODEL_BUILD)
	$(MODEL_RUN) --deadlock off $(MODEL_DIR)/pipeline.m $(MODEL_BUILD)

# RULE VARIANTS, each must give its counterexample
model-variants:
	$(MODEL_RUN) --set HOLD_EVICT_FOR_READERS=true --expect deadlock \
	  $(MODEL_DIR)/messages.m $(MODEL_BUILD)
	$(MODEL_RUN) --set RELEASE_WAITS_FOR_UPDATE=true --expect deadlock \
	  $(MODEL_DIR)/messages.m $(MODEL_BUILD)
	$(MODEL_RUN) --deadlock off --set REPLAY_AT_UPDATE_READ=true --expect "sees neither" \
	  $(MODEL_DIR)/pipeline.m $(MODEL_BUILD)
	$(MODEL_RUN) --deadlock off --set RELEASE_IGNORES_DECISION=true --expect "still read" \
	  $(MODEL_DIR)/pipeline.m $(MODEL_BUILD)
	$(MODEL_RUN) --deadlock off --set WAKE_MISSES_MERGE_CYCLE=true --expect "violated" \
	  $(MODEL_DIR)/pipeline.m $(MODEL_BUILD)

# RUNNER ON BAD INPUTS
model-test:
	$(MODEL_DIR)/test_run_model.sh $(MODEL_BUILD)/test
