# The two designs that main builds, chosen by CONFIGURATION (the sign-off configuration's name):
#   parapet_rxa        the base, release 2.0
#   parapet_rxa_ctx64  the derivative whose message context sits in two 256x64 single-port macros
# Each has its design file, which lists its RTL and macros, its layout settings and its build folder; both
# share the seven-metal view in build/platform.

CONFIGURATION ?= parapet_rxa
CONFIGURATION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifeq ($(CONFIGURATION),parapet_rxa)
CONFIGURATION_DESIGN := design.json
CONFIGURATION_BUILD := $(CONFIGURATION_ROOT)/build
CONFIGURATION_FLOW := $(CONFIGURATION_ROOT)/flow/config.mk
else ifeq ($(CONFIGURATION),parapet_rxa_ctx64)
CONFIGURATION_DESIGN := design_ctx64.json
CONFIGURATION_BUILD := $(CONFIGURATION_ROOT)/build/ctx64
CONFIGURATION_FLOW := $(CONFIGURATION_ROOT)/flow/config_ctx64.mk
else
$(error CONFIGURATION is $(CONFIGURATION), which is neither parapet_rxa nor parapet_rxa_ctx64)
endif

# the settings files of the layout flow, the derivative's on top of the base's
CONFIGURATION_FLOW_FILES := $(sort $(CONFIGURATION_ROOT)/flow/config.mk $(CONFIGURATION_FLOW))

# the RTL files (relative to the root) and the memory macros, as the design file lists them
configuration_list = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CONFIGURATION_ROOT)/$(CONFIGURATION_DESIGN)'))['$(1)']))")
CONFIGURATION_RTL := $(call configuration_list,files)
CONFIGURATION_MACROS := $(call configuration_list,macros)
ifeq ($(strip $(CONFIGURATION_RTL)),)
$(error $(CONFIGURATION_DESIGN) lists no RTL files)
endif
ifeq ($(strip $(CONFIGURATION_MACROS)),)
$(error $(CONFIGURATION_DESIGN) lists no macros)
endif
