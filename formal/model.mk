# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_RUN := formal/run_model.sh
MODEL_FAULTS := 1 2 3 4 5

.PHONY: model model-faults

# Check the lookup messages with each port in turn at full size, then the tracker pipeline
model:
	@$(MODEL_RUN) $(MODEL_DIR) formal/lookup_messages.m lookup_messages_west FULL_PORT=0
	@$(MODEL_RUN) $(MODEL_DIR) formal/lookup_messages.m lookup_messages_east FULL_PORT=1
	@$(MODEL_RUN) $(MODEL_DIR) formal/tracker_pipeline.m tracker_pipeline
	@echo "model: PASS"

# Seed each fault and require a counterexample
model-faults:
	@for fault in $(MODEL_FAULTS) ; do \
	  $(MODEL_RUN) --expect-fail $(MODEL_DIR) formal/lookup_messages.m lookup_messages_fault$$fault FAULT=$$fault || exit 1 ; \
	  $(MODEL_RUN) --expect-fail $(MODEL_DIR) formal/tracker_pipeline.m tracker_pipeline_fault$$fault FAULT=$$fault || exit 1 ; \
	done
	@echo "model-faults: PASS"
