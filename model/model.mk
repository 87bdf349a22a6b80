MODEL_BUILD := build/model
MODEL_THREADS ?= 3
MODEL_CFLAGS := -O2 -mcx16 -march=x86-64 -std=c11
MURPHI_MODELS := history_messages lookup_pipeline

.PHONY: model
model: $(foreach name,$(MURPHI_MODELS),$(MODEL_BUILD)/$(name).log)
	python3 -m unittest -v model/test_model.py

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run that finds an error, crashes or passes five minutes fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $@.run 2>&1 || { tail -60 $@.run; exit 1; }
	grep -q "No error found" $@.run || { tail -60 $@.run; exit 1; }
	mv $@.run $@
	grep -A2 "State Space Explored" $@
