BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 2
MODELS := message_protocol header_pipeline

.PHONY: model clean
.SECONDARY:
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@command -v rumur >/dev/null || { echo "rumur not found: install the rumur package (apt-get install rumur)"; exit 1; }
	mkdir -p $(BUILD)
	rumur --quiet --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the log is kept only for a clean run, so a failed model runs again next time
$(BUILD)/%.log: $(BUILD)/%
	$< > $@.run 2>&1 || { tail -n 40 $@.run; echo "model $* failed, full trace in $@.run"; exit 1; }
	grep -q "No error found" $@.run || { echo "model $* ended without a result, see $@.run"; exit 1; }
	mv $@.run $@
	@grep -h "states, .* rules fired" $@ | sed 's/^[[:space:]]*/$*: /'

clean:
	rm -rf $(BUILD)
