MODELS  := reassembly_messages merge_pipeline
BUILD   ?= ../../build/model
THREADS ?= 4

.PHONY: model clean

model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a model that finds an error exits non-zero, which fails the target
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@ 2>&1 || { tail -40 $@; exit 1; }
	grep -A2 "State Space Explored" $@

clean:
	rm -rf $(BUILD)
