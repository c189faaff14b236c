# the start of metal-only changes: release 1.3's routed layout, which make final rebuilds from the design's own
# RTL, constraints and flow; included by the Makefile

SHELL := /bin/bash
START_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
START_REPO := $(abspath $(dir $(START_MK))/..)
START_RESULTS := $(START_REPO)/build/flow/results/asap7/parapet_rxa/base
START_DIR := $(START_REPO)/build/start

.PHONY: check-start test-check-start

# the rebuilt start against the sums of release 1.3
START_SUMS := $(START_REPO)/flow/start.sha256
START_SYNTH_NETLIST ?= $(START_RESULTS)/1_2_yosys.v
START_DEF ?= $(START_RESULTS)/6_final.def
START_NETLIST ?= $(START_RESULTS)/6_final.v
START_SPEF ?= $(START_RESULTS)/6_final.spef
START_CHECK = $(START_REPO)/flow/check_start.sh $(START_SUMS) 1_2_yosys.v=$(START_SYNTH_NETLIST) \
  6_final.def=$(START_DEF) 6_final.v=$(START_NETLIST) 6_final.spef=$(START_SPEF)

check-start:
	@$(START_CHECK) && echo "check-start: the start equals release 1.3" || \
	  { echo "check-start: the start differs from release 1.3"; exit 1; }

# the check must fail on a copy of the start DEF with one byte changed
START_TESTS := $(START_DIR)/tests
START_BAD_DEF := $(START_TESTS)/6_final.def

test-check-start: $(START_RESULTS)/6_final.def
	mkdir -p $(START_TESTS)
	cp $< $(START_BAD_DEF)
	byte=$$(dd if=$< bs=1 skip=4096 count=1 2> /dev/null); \
	  if [ "$$byte" = 0 ]; then other=1; else other=0; fi; \
	  printf $$other | dd of=$(START_BAD_DEF) bs=1 seek=4096 conv=notrunc 2> /dev/null
	test $$(cmp -l $< $(START_BAD_DEF) | wc -l) -eq 1
	if $(MAKE) --no-print-directory -f $(START_MK) check-start START_DEF=$(START_BAD_DEF); then \
	  echo "check-start passed a DEF with one byte changed"; exit 1; \
	fi
	echo "check-start failed the DEF with one byte changed, as it must"
