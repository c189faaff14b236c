# feed points of the IR analysis, taken from the final layout's M7 straps

POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(POWER_ROOT)/flow/configuration.mk
FEED_DEF ?= $(CONFIGURATION_BUILD)/flow/results/asap7/parapet_rxa/base/6_final.def
POWER_CONFIG ?= signoff/$(CONFIGURATION).toml
POWER_THREADS ?= $(or $(THREADS),8)

.PHONY: feed-points ir

feed-points:
	python3 $(POWER_ROOT)/scripts/feed_points.py $(FEED_DEF) $(POWER_ROOT)/signoff/feed_points.toml

signoff-run: feed-points

# power, static drop and the grid check alone
ir: feed-points
	cd $(POWER_ROOT) && signoff run $(POWER_CONFIG) --only power,ir,grid -j $(POWER_THREADS) \
	  --out $(patsubst $(POWER_ROOT)/%,%,$(CONFIGURATION_BUILD))/signoff/ir
