MODEL_DIR ?= build/model
MODELS := upb_slots upb_scoreboard
MODEL_THREADS ?= 4

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	./$< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	grep -A 2 "State Space Explored" $@
