# cells, area and power of a build by unit and class

BREAKDOWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(BREAKDOWN_ROOT)/flow/configuration.mk
BUILD ?= $(patsubst $(BREAKDOWN_ROOT)/%,%,$(CONFIGURATION_BUILD))

.PHONY: breakdown

breakdown:
	cd $(BREAKDOWN_ROOT) && python3 -B scripts/breakdown.py --build $(BUILD) --platform build \
	  --signoff build/signoff/$(CONFIGURATION) > $(BUILD)/breakdown.rst.part
	cd $(BREAKDOWN_ROOT) && mv $(BUILD)/breakdown.rst.part $(BUILD)/breakdown.rst
