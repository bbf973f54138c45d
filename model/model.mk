# Murphi models

MODEL_DIR ?= build/model
MODEL_THREADS ?= 8
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_RUN = MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=$(MODEL_THREADS) RUMUR=$(RUMUR) MODEL_CC=$(MODEL_CC) sh model/run_model.sh

.PHONY: model model-cases model-alternatives

model:
	$(MODEL_RUN) messages messages stuck
	$(MODEL_RUN) messages messages_margin1 stuck 's/^  RING_MARGIN: 0;/  RING_MARGIN: 1;/; s/^  CHUNK_MARGIN: 0;/  CHUNK_MARGIN: 2;/'
	$(MODEL_RUN) tracker tracker stuttering
	$(MODEL_RUN) tracker tracker_cam2 stuttering 's/^  CAM: 3;/  CAM: 2;/'

# Each rule choice flipped must give a counterexample
model-cases:
	$(MODEL_RUN) messages messages_resume_lost stuck tests/cases/model/messages_resume_lost.sed fail
	$(MODEL_RUN) messages messages_no_early_start stuck tests/cases/model/messages_no_early_start.sed fail
	$(MODEL_RUN) tracker tracker_compare_late stuttering tests/cases/model/tracker_compare_late.sed fail
	$(MODEL_RUN) tracker tracker_free_late stuttering tests/cases/model/tracker_free_late.sed fail
	$(MODEL_RUN) tracker tracker_walk_short stuttering tests/cases/model/tracker_walk_short.sed fail

# The other resume rule that also holds
model-alternatives:
	$(MODEL_RUN) messages messages_event_after_walk stuck model/event_after_walk.sed
