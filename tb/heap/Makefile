# heap unit testbench in Verilator at two full thresholds and three seeds
# (make -C tb/heap, make -C tb/heap SEEDS="1 2 3", make -C tb/heap mutants)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/heap
SEEDS ?= 1 2 3
CAPACITIES ?= 255 200
THREADS ?= 4

SOURCES := $(shell grep -v '^-' $(ROOT)/tb/heap/files.f)

.PHONY: all clean mutants $(addprefix run-,$(CAPACITIES))

all: $(addprefix run-,$(CAPACITIES))

$(BUILD)/capacity%/rxa_heap_tb: $(addprefix $(ROOT)/,$(SOURCES)) $(ROOT)/tb/heap/files.f
	mkdir -p $(dir $@)
	cd $(ROOT) && verilator --binary --timing -j $(THREADS) --top-module rxa_heap_tb \
	  +define+RXA_HEAP_TB_CAPACITY=$* -f tb/heap/files.f -Mdir $(dir $@) -o rxa_heap_tb \
	  > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

# a run passes only when the bench's own last line is BENCH PASS
$(addprefix run-,$(CAPACITIES)): run-%: $(BUILD)/capacity%/rxa_heap_tb
	@failed=0; for seed in $(SEEDS); do \
	  $< +verilator+quiet +verilator+seed+$$seed > $(BUILD)/capacity$*/seed$$seed.log 2>&1; \
	  result=$$(grep -v '^- ' $(BUILD)/capacity$*/seed$$seed.log | tail -1); \
	  echo "capacity $* seed $$seed: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

mutants:
	THREADS=$(THREADS) $(ROOT)/tb/heap/mutate.sh

clean:
	rm -rf $(BUILD)/capacity* $(BUILD)/mutants
