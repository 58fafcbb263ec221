# Protocol models

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CC ?= cc
MODEL_RUNS := message pipeline pipeline-liveness

.PHONY: model $(addprefix model-,$(MODEL_RUNS))
model: $(addprefix model-,$(MODEL_RUNS))

$(MODEL_BUILD)/message.m: model/murphi/ctrc_message.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# Check the pipeline with three requests in flight for safety only. Its liveness search at this
# size takes longer than the limit, so liveness is checked in the smaller run below.
$(MODEL_BUILD)/pipeline.m: model/murphi/ctrc_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed '/^liveness/,$$d' $< > $@

# check liveness with two requests in flight and three writes
$(MODEL_BUILD)/pipeline-liveness.m: model/murphi/ctrc_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  OUTSTANDING_MAX: 3;$$/  OUTSTANDING_MAX: 2;/' -e 's/^  WRITE_BUDGET: 2;$$/  WRITE_BUDGET: 3;/' $< > $@
	grep -q '^  OUTSTANDING_MAX: 2;$$' $@
	grep -q '^  WRITE_BUDGET: 3;$$' $@

# The pipeline's clock rule is always enabled, so a stuck slice shows up as stuttering.
model-message: MODEL_DEADLOCK := stuck
model-pipeline model-pipeline-liveness: MODEL_DEADLOCK := stuttering

# Run one verifier at a time to stay within the thread budget under make -j.
model-pipeline: | model-message
model-pipeline-liveness: | model-pipeline

$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_BUILD)/%.m
	@echo "model: generating the $* verifier"
	rumur --quiet --deadlock-detection $(MODEL_DEADLOCK) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $* (limit $(MODEL_TIME_LIMIT) s)"
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { echo "model: $* failed or ran past the limit, see $(MODEL_BUILD)/$*.log"; \
	    grep -A3 -E '^Status|error trace' $(MODEL_BUILD)/$*.log; exit 1; }
	@grep -E 'No error found|states, .* rules fired in' $(MODEL_BUILD)/$*.log | grep -v thread
