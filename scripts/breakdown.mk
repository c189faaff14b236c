# cells, area and power of a build by unit and class

BREAKDOWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= build

.PHONY: breakdown

breakdown:
	cd $(BREAKDOWN_ROOT) && python3 -B scripts/breakdown.py --build $(BUILD) > build/breakdown.rst.part
	mv $(BREAKDOWN_ROOT)/build/breakdown.rst.part $(BREAKDOWN_ROOT)/build/breakdown.rst
