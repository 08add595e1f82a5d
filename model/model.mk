# Protocol models and reference model

MODEL_DIR   ?= model
MODEL_BUILD ?= build/model
PYTHON      ?= python3

# Set to a fault number of model/wve_messages.m or model/wve_pipeline.m to see it fail
MSG_BREAK   ?= 0
PIPE_BREAK  ?= 0

MODEL_RUN = bash $(MODEL_DIR)/run_model.sh --build $(MODEL_BUILD)

.PHONY: model model-messages model-pipeline model-waits model-ref model-vectors model-faults

model: model-messages model-pipeline model-waits model-ref

model-messages:
	$(MODEL_RUN) --model messages --break $(MSG_BREAK)

model-pipeline:
	$(MODEL_RUN) --model pipeline --break $(PIPE_BREAK)

model-waits:
	$(MODEL_RUN) --model pipeline --live --break $(PIPE_BREAK)

# Reference model self-test and vector freshness
model-ref:
	$(PYTHON) $(MODEL_DIR)/test_ref.py
	$(PYTHON) $(MODEL_DIR)/gen_vectors.py --check

model-vectors:
	$(PYTHON) $(MODEL_DIR)/gen_vectors.py

# Every reviewed fault re-introduced must fail, and a wrong expected value too
model-faults:
	$(MODEL_RUN) --model messages --faults
	$(MODEL_RUN) --model pipeline --faults
	! $(PYTHON) $(MODEL_DIR)/test_ref.py --extra tests/cases/model_ref_wrong_expect.txt
