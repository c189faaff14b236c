BUILD ?= $(abspath $(CURDIR)/../build/model)
HEAP_BUILD ?= $(abspath $(CURDIR)/../build/model_heap)
THREADS ?= 2
MODELS := message_protocol header_pipeline
HEADER_FAULTS := alternating-grant sweep-bound-11
HEAP_FAULTS := no-candidate-forward no-merge no-leaf-merge no-substitution

.PHONY: model header-faults heap clean
.SECONDARY:
model: $(MODELS:%=$(BUILD)/%.log) header-faults heap

header-faults: $(HEADER_FAULTS:%=$(BUILD)/header_fault_%.log)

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

# each fault is one constant of the header pipeline model and the property it must break
edit_alternating-grant := s/^  ALTERNATING_GRANT: false;$$/  ALTERNATING_GRANT: true;/
error_alternating-grant := waiting check passed over in a free cycle the sweep does not need
edit_sweep-bound-11 := s/^  SWEEP_BOUND: 10;$$/  SWEEP_BOUND: 11;/
error_sweep-bound-11 := sweep visits at most ten cycles apart

$(BUILD)/header_fault_%.m: header_pipeline.m
	mkdir -p $(BUILD)
	sed '$(edit_$*)' $< > $@
	! cmp -s $< $@ || { echo "fault $* left the header pipeline model unchanged"; exit 1; }

$(BUILD)/header_fault_%.c: $(BUILD)/header_fault_%.m
	@command -v rumur >/dev/null || { echo "rumur not found: install the rumur package (apt-get install rumur)"; exit 1; }
	rumur --quiet --deadlock-detection stuck --threads $(THREADS) --output $@ $<

# a broken model must fail on its own property with a trace, and a pass or another error is an error
$(BUILD)/header_fault_%.log: $(BUILD)/header_fault_%
	$< > $@.run 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -F "$(error_$*)" $@.run | grep -q failed \
	     || ! grep -q "End of the error trace" $@.run || ! grep -q "^[[:space:]]*1 error(s) found" $@.run; then \
	    tail -n 40 $@.run; echo "header pipeline model with fault $* was not caught (exit $$status), see $@.run"; exit 1; \
	  fi
	mv $@.run $@
	@echo "header pipeline, fault $*: $(error_$*), after $$(grep -c "^Rule .* fired" $@) rules"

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
