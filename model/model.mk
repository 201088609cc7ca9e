MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) sh $(MODEL_DIR)/run_model.sh
MODEL_OVERLAP = LINES=3 SLOTS=4 BASES=1 OPENS=2 WRITES=2

.PHONY: model model-tool model-safe model-counterexamples

model: model-safe model-counterexamples

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }

# full checks, four threads each
model-safe: model-tool
	MODEL_THREADS=4 $(MODEL_RUN) messages $(MODEL_DIR)/messages.m pass
	MODEL_THREADS=4 $(MODEL_RUN) messages_overlap $(MODEL_DIR)/messages.m pass $(MODEL_OVERLAP)
	MODEL_THREADS=4 $(MODEL_RUN) pipeline $(MODEL_DIR)/pipeline.m pass

# each rule switched off must give its counterexample; one thread keeps the trace shortest
model-counterexamples: model-tool
	MODEL_THREADS=1 $(MODEL_RUN) messages_no_forced_drain $(MODEL_DIR)/messages.m deadlock $(MODEL_OVERLAP) FORCED_DRAIN=false
	MODEL_THREADS=1 $(MODEL_RUN) messages_no_predecessor $(MODEL_DIR)/messages.m "out of order" PREDECESSOR_RULE=false
	MODEL_THREADS=1 $(MODEL_RUN) pipeline_no_wave_bypass $(MODEL_DIR)/pipeline.m "data record dropped" WAVE_BYPASS=false
	MODEL_THREADS=1 $(MODEL_RUN) pipeline_no_pointer_bypass $(MODEL_DIR)/pipeline.m "old_pointer" POINTER_BYPASS=false
	MODEL_THREADS=1 $(MODEL_RUN) pipeline_no_forwarding $(MODEL_DIR)/pipeline.m "merged" MASK_FORWARDING=false
	MODEL_THREADS=1 $(MODEL_RUN) pipeline_no_write_guard $(MODEL_DIR)/pipeline.m "drain_line" WRITE_GUARD=false
	MODEL_THREADS=1 $(MODEL_RUN) pipeline_no_predecessor $(MODEL_DIR)/pipeline.m "out of order" PREDECESSOR_RULE=false
	MODEL_THREADS=4 $(MODEL_RUN) pipeline_no_forced_drain $(MODEL_DIR)/pipeline.m "admission reopens" FORCED_DRAIN=false
