MODEL_DIR := build/model
MODELS := tracker_messages tracker_pipeline

.PHONY: model

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads 3 $< --output $@

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# rumur exits non-zero on an error, and timeout turns a run past five minutes into a failure
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout 300 $< > $@.tmp 2>&1 || (tail -40 $@.tmp; exit 1)
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep -A2 "State Space Explored" $@
