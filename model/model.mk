# MODEL CHECKING
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUNS := ordering ordering_shared slots

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.run

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.m: model/%.m | $(MODEL_BUILD)
	cp $< $@

# Fewer trackers than dies, with trackers bound by the age of a die's oldest operation
$(MODEL_BUILD)/ordering_shared.m: model/ordering.m | $(MODEL_BUILD)
	sed -e 's/^  TRACKERS: 2; /  TRACKERS: 1; /' -e 's/^  BIND_BY_AGE: false;/  BIND_BY_AGE: true; /' $< > $@
	grep -q '^  TRACKERS: 1; ' $@
	grep -q '^  BIND_BY_AGE: true; ' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that finds an error or reaches the time limit fails and keeps its output in .part.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.run
	timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1 || { grep -v 'states explored' $@.part | tail -n 40; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	@echo "$*: $$(grep -E '^[[:space:]]+[0-9]+ states' $@)"
