BUILD ?= ../build/model-check
THREADS ?= 2
MODELS := fetch_messages fetch_pipeline

.PHONY: model FORCE
.SECONDARY:
model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

$(BUILD)/%.c: %.m
	@mkdir -p $(@D)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run past five minutes counts as a failure
$(BUILD)/%.log: $(BUILD)/%.verifier FORCE
	timeout 300 $< > $@ 2>&1 || { tail -n 40 $@; exit 1; }
	grep -q "No error found" $@
	@echo "$*: $$(grep -E 'states, [0-9]+ rules fired' $@ | tail -n 1 | tr -s ' \t' ' ')"

FORCE:
