MODEL_DIR := model/protocol
MODEL_OUT := build/murphi
MODEL_THREADS := 4
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model
.SECONDARY:
model: $(MODEL_OUT)/messages.log $(MODEL_OUT)/pipeline.log

$(MODEL_OUT)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run that reports an error, or that never reaches its summary, fails
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.bin
	rm -f $@
	( time ./$< ) > $@.tmp 2>&1
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
