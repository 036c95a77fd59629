# The engine's timing model against flat timing of the routed engine, port by port

MODEL_CHECK_DIR     ?= $(REPORT_DIR)/engine-model
MODEL_CHECK_MODELS  ?= $(BUILD)/views/rce_engine
MODEL_CHECK_slow    ?= $(MODEL_CHECK_MODELS)/rce_engine_slow.lib
MODEL_CHECK_fast    ?= $(MODEL_CHECK_MODELS)/rce_engine_fast.lib
MODEL_CHECK_THREADS ?= 2
# One transition at every data input, midway between two points of the model's tables
MODEL_CHECK_INPUT_SLEW_PS ?= 120
# Largest difference in slack between model and flat at any port (integration notes, Timing model)
MODEL_CHECK_TOLERANCE_PS ?= 5
MODEL_CHECK_ROWS    ?= 8
# MODEL_CHECK_SCOPES=model checks another model against the last flat results, which take most of the time.
MODEL_CHECK_SCOPES  ?= model flat

# The flat sessions take their netlists and SPEF from the flat timing's settings (PARASITICS=placement
# for a placed engine). Every session runs even when one fails, so that the summary sees them all.
.PHONY: engine-model-check
engine-model-check: $(REPORT_PLACED)
	@mkdir -p $(MODEL_CHECK_DIR)
	@for corner in slow fast; do \
	  model=$$( [ $$corner = slow ] && echo $(MODEL_CHECK_slow) || echo $(MODEL_CHECK_fast) ); \
	  for scope in $(MODEL_CHECK_SCOPES); do \
	    rm -f $(MODEL_CHECK_DIR)/$$scope-$$corner.result; \
	    $(report_env) RCE_SCOPE=$$scope RCE_CORNER=$$corner RCE_MODEL=$$model RCE_INPUT_SLEW=$(MODEL_CHECK_INPUT_SLEW_PS) \
	      RCE_ENGINE_SDC=constraints/rce_engine.sdc RCE_RESULT=$(MODEL_CHECK_DIR)/$$scope-$$corner.result \
	      sta -no_init -threads $(MODEL_CHECK_THREADS) -exit checks/engine_model.tcl \
	      > $(MODEL_CHECK_DIR)/$$scope-$$corner.log 2>&1; \
	    tail -n 1 $(MODEL_CHECK_DIR)/$$scope-$$corner.log; \
	  done; \
	done
	@tclsh checks/engine_model_summary.tcl $(MODEL_CHECK_DIR) $(MODEL_CHECK_TOLERANCE_PS) $(MODEL_CHECK_ROWS) \
	  $(REPORT_ENGINE_SPEF) | tee $(MODEL_CHECK_DIR).txt; exit $${PIPESTATUS[0]}
