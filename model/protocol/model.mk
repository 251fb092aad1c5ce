MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_RUN := $(MODEL_DIR)/run_model.sh

# The message model runs at three sizes: the ordering rules at two reads,
# the OPEN of a held slot at one read, and the media tags at three reads
# with two assembly slots, where a tag can come round again.
TAG_SIZE := --set READS=3 --set ASSEMBLY=2 --set TRACKER=1 --set OPENS=1
BAD_OPEN_SIZE := --set BAD_OPENS=1 --set READS=1 --set TRACKER=1

.PHONY: model model-variants model-test

# BOTH MODELS
model:
	$(MODEL_RUN) --deadlock stuck $(MODEL_DIR)/messages.m $(MODEL_BUILD)
	$(MODEL_RUN) --deadlock stuck $(BAD_OPEN_SIZE) $(MODEL_DIR)/messages.m $(MODEL_BUILD)
	$(MODEL_RUN) --deadlock stuck $(TAG_SIZE) $(MODEL_DIR)/messages.m $(MODEL_BUILD)
	$(MODEL_RUN) --deadlock off $(MODEL_DIR)/pipeline.m $(MODEL_BUILD)

# RULE VARIANTS, each must give its counterexample
model-variants:
	$(MODEL_RUN) --set HOLD_EVICT_FOR_READERS=true --expect deadlock \
	  $(MODEL_DIR)/messages.m $(MODEL_BUILD)
	$(MODEL_RUN) --set RELEASE_WAITS_FOR_UPDATE=true --expect deadlock \
	  $(MODEL_DIR)/messages.m $(MODEL_BUILD)
	$(MODEL_RUN) --set TAG_IS_ENTRY=true --expect "share a media tag" \
	  $(MODEL_DIR)/messages.m $(MODEL_BUILD)
	$(MODEL_RUN) --set GENERATION_ON_EVERY_UNIT=true $(TAG_SIZE) --expect "share a media tag" \
	  $(MODEL_DIR)/messages.m $(MODEL_BUILD)
	$(MODEL_RUN) --deadlock off --set REPLAY_AT_UPDATE_READ=true --expect "sees neither" \
	  $(MODEL_DIR)/pipeline.m $(MODEL_BUILD)
	$(MODEL_RUN) --deadlock off --set RELEASE_IGNORES_DECISION=true --expect "still read" \
	  $(MODEL_DIR)/pipeline.m $(MODEL_BUILD)
	$(MODEL_RUN) --deadlock off --set WAKE_MISSES_MERGE_CYCLE=true --expect "still open" \
	  $(MODEL_DIR)/pipeline.m $(MODEL_BUILD)
	$(MODEL_RUN) --deadlock off --set WAIT_FOR_ANY_LAND=true --expect "met at its first merge" \
	  $(MODEL_DIR)/pipeline.m $(MODEL_BUILD)

# RUNNER ON BAD INPUTS
model-test:
	$(MODEL_DIR)/test_run_model.sh $(MODEL_BUILD)/test
