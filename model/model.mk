# ----------------------------------------------------------------------------
# model.mk
# Builds and runs the page lifecycle models
# ----------------------------------------------------------------------------

MODEL_BUILD   ?= build/model
MODEL_SOURCES := $(wildcard model/murphi/*.m)
MODEL_NAMES   := $(notdir $(MODEL_SOURCES:.m=))
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_MEMORY  ?= 16777216

.PHONY: model
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES) $(addsuffix .c,$(MODEL_NAMES)))

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when the checker finishes inside the time and memory
# limits and reports no error. A killed or truncated run counts as an overrun.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	rm -f $@
	( ulimit -v $(MODEL_MEMORY) && timeout $(MODEL_SECONDS) $(abspath $<) ) > $@.run 2>&1 || \
	  { grep -v "states explored" $@.run | tail -n 40; echo "model $*: failed or overran (see $@.run)"; exit 1; }
	grep -q "No error found" $@.run || { echo "model $*: no clean result (see $@.run)"; exit 1; }
	grep -A2 "State Space Explored" $@.run | tail -n 1
	mv $@.run $@
