MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := vds_link vds_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only for a run that ends with no error inside the time limit.
MODEL_FAILED = { grep -A2 'error trace for' $@.run; grep -v 'explored in' $@.run | tail -n 4; exit 1; }

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_SECONDS) $< > $@.run 2>&1 || $(MODEL_FAILED)
	@grep -q 'No error found' $@.run || $(MODEL_FAILED)
	@mv $@.run $@
	@grep -E 'No error found|states, ' $@ | sed 's|^[[:space:]]*|$*: |'

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
