MODEL_BUILD := $(or $(BUILD),build)/model
MODELS := slot_lifecycle slice_pipeline

# a lifecycle state with no enabled rule is a deadlock, while the pipeline
# fires its clock rule in every state and is held to its liveness property
slot_lifecycle_DEADLOCK := stuck
slice_pipeline_DEADLOCK := off

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 1 --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run that errs, misses a cover or passes five minutes leaves no log
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $@.run 2>&1 || { grep -v '^\s*$$' $@.run | tail -n 40; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
	grep 'states,' $@
