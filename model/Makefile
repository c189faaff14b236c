BUILD ?= $(abspath $(CURDIR)/../build/model)
HEAP_BUILD ?= $(abspath $(CURDIR)/../build/model_heap)
THREADS ?= 2
MODELS := message_protocol header_pipeline
HEAP_FAULTS := no-candidate-forward no-merge no-leaf-merge no-substitution

.PHONY: model heap clean
.SECONDARY:
model: $(MODELS:%=$(BUILD)/%.log) heap

heap: $(HEAP_BUILD)/heap_pipeline.log $(HEAP_FAULTS:%=$(HEAP_BUILD)/fault_%.log)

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

$(HEAP_BUILD)/heap_pipeline.log: heap/heap_pipeline.py
	mkdir -p $(HEAP_BUILD)
	python3 $< > $@.run 2>&1 || { tail -n 40 $@.run; echo "heap model failed, full trace in $@.run"; exit 1; }
	tail -n 1 $@.run | grep -qx PASS || { echo "heap model ended without a result, see $@.run"; exit 1; }
	mv $@.run $@
	@grep -v "^PASS" $@ | sed 's/^/heap: /'

# a broken model must fail with a trace, and a crash or a pass is an error
$(HEAP_BUILD)/fault_%.log: heap/heap_pipeline.py
	mkdir -p $(HEAP_BUILD)
	python3 $< --part random --fault $* > $@.run 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL " $@.run || ! grep -q "^    cycle  L0" $@.run || grep -q "^Traceback" $@.run; then \
	    tail -n 40 $@.run; echo "heap model with fault $* was not caught (exit $$status), see $@.run"; exit 1; \
	  fi
	mv $@.run $@
	@grep -h "^FAIL " $@ | sed 's/^/heap, fault $*: /'

clean:
	rm -rf $(BUILD) $(HEAP_BUILD)
