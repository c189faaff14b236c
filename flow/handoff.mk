# hand-off views of the final layout for chip integration: make handoff check-handoff

SHELL := /bin/bash
HANDOFF_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_REPO := $(abspath $(dir $(HANDOFF_MK))/..)
HANDOFF_FLOW := $(HANDOFF_REPO)/flow
include $(HANDOFF_FLOW)/configuration.mk
# the layout delivered: the release's base variant, or that of a metal-only change (HANDOFF_VARIANT=eco_trial)
HANDOFF_VARIANT ?= base
HANDOFF_DIR := $(CONFIGURATION_BUILD)/handoff$(if $(filter-out base,$(HANDOFF_VARIANT)),_$(HANDOFF_VARIANT))
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CELL := parapet_rxa
HANDOFF_FINAL := $(CONFIGURATION_BUILD)/flow/results/asap7/$(HANDOFF_CELL)/$(HANDOFF_VARIANT)/6_final

include $(HANDOFF_REPO)/tools/handoff.mk

# libraries of each corner, standard cells first so that their units hold
HANDOFF_PLATFORM := $(HANDOFF_REPO)/build/platform/asap7_7m
HANDOFF_LIB_DIR := $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_MACROS := $(CONFIGURATION_MACROS)
HANDOFF_MACRO_LIBS = $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_LIB_DIR)/$(macro).lib)
HANDOFF_LIBS.SS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(HANDOFF_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS.FF = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(HANDOFF_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*))) \
  $(HANDOFF_MACRO_LIBS)
HANDOFF_TECH_LEF := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef

HANDOFF_GDS := $(HANDOFF_DIR)/$(HANDOFF_CELL).gds
HANDOFF_LEF := $(HANDOFF_DIR)/$(HANDOFF_CELL).lef
HANDOFF_MODELS := $(HANDOFF_DIR)/$(HANDOFF_CELL)_SS.lib $(HANDOFF_DIR)/$(HANDOFF_CELL)_FF.lib
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(HANDOFF_CELL).v
HANDOFF_PG_NETLIST := $(HANDOFF_DIR)/$(HANDOFF_CELL)_pg.v
HANDOFF_SPEF := $(HANDOFF_DIR)/$(HANDOFF_CELL).spef
HANDOFF_FUNC_SDC := $(HANDOFF_DIR)/$(HANDOFF_CELL)_func.sdc
HANDOFF_SHIFT_SDC := $(HANDOFF_DIR)/$(HANDOFF_CELL)_shift.sdc
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_MODELS) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) \
  $(HANDOFF_SPEF) $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC)
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/func_model.sdc

# the set-up script keeps its folder, because it finds its check beside itself
HANDOFF_SETUP := $(HANDOFF_DIR)/flow/platform.sh $(HANDOFF_DIR)/flow/check_platform.sh $(HANDOFF_DIR)/SETUP.txt

.PHONY: handoff check-handoff compare-models compare-abstract test-compare-abstract

handoff: $(HANDOFF_DIR)/SHA256SUMS

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS) $(HANDOFF_SETUP)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > $@

$(HANDOFF_DIR)/flow/%.sh: $(HANDOFF_FLOW)/%.sh
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/SETUP.txt: $(HANDOFF_FLOW)/handoff_setup.txt
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# the layout, netlist and wires as the flow wrote them
$(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF): $(HANDOFF_DIR)/$(HANDOFF_CELL).%: $(HANDOFF_FINAL).%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The written SDCs name the slow library in set_driving_cell. That name is taken out, so that the
# files also read at the fast corner, where the same cells come from another library.
$(HANDOFF_FUNC_SDC): $(HANDOFF_FINAL).sdc
	mkdir -p $(HANDOFF_DIR)
	sed -e '/^set_driving_cell/s/ -library [^ ]*//' $< > $@

$(HANDOFF_LEF) $(HANDOFF_PG_NETLIST) $(HANDOFF_SHIFT_SDC) &: $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).spef \
  $(HANDOFF_REPO)/constraints/shift.sdc $(HANDOFF_FLOW)/handoff_views.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LIBS='$(HANDOFF_LIBS.SS)' HANDOFF_ODB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF_FINAL).spef \
	  HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_PG_NETLIST=$(HANDOFF_PG_NETLIST) \
	  HANDOFF_SHIFT_SDC=$(HANDOFF_REPO)/constraints/shift.sdc HANDOFF_SHIFT_SDC_OUT=$(HANDOFF_WORK)/shift.sdc \
	  $(HANDOFF_LAYOUT_RUN) $(HANDOFF_FLOW)/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || \
	  { rm -f $(HANDOFF_LEF) $(HANDOFF_PG_NETLIST) $(HANDOFF_WORK)/shift.sdc; exit 1; }
	sed -e '/^set_driving_cell/s/ -library [^ ]*//' $(HANDOFF_WORK)/shift.sdc > $(HANDOFF_SHIFT_SDC)

# Timing models leave out set_driving_cell, because the clock port's driver would count into every arc.
$(HANDOFF_MODEL_SDC): $(HANDOFF_FINAL).sdc
	mkdir -p $(HANDOFF_WORK)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(HANDOFF_CELL)_%.lib: $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).spef $(HANDOFF_MODEL_SDC) \
  $(HANDOFF_FLOW)/handoff_model.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LIBS='$(HANDOFF_LIBS.$*)' HANDOFF_ODB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF_FINAL).spef \
	  HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_LIBRARY=$(HANDOFF_CELL)_$* HANDOFF_CELL=$(HANDOFF_CELL) \
	  HANDOFF_MODEL=$@ $(HANDOFF_LAYOUT_RUN) $(HANDOFF_FLOW)/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 || \
	  { rm -f $@; exit 1; }

# The views read back in OpenROAD and OpenSTA as they are. Nothing is rebuilt here, so a missing view fails.
check-handoff:
	mkdir -p $(HANDOFF_WORK)
	cd $(HANDOFF_DIR) && sha256sum --check --quiet SHA256SUMS
	HANDOFF_FILES='$(HANDOFF_VIEWS)' HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_SS_MODEL=$(word 1,$(HANDOFF_MODELS)) HANDOFF_FF_MODEL=$(word 2,$(HANDOFF_MODELS)) \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_WRAPPER=$(HANDOFF_WORK)/$(HANDOFF_CELL)_wrapper.v \
	  openroad -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_FLOW)/handoff_check.tcl \
	  > $(HANDOFF_WORK)/check.log 2>&1 || status=1; \
	grep -E '^(pass|FAIL|Error|hand-off|  only)' $(HANDOFF_WORK)/check.log; exit $${status:-0}
	for mode in func shift; do \
	  HANDOFF_LIBS_SS='$(HANDOFF_LIBS.SS)' HANDOFF_LIBS_FF='$(HANDOFF_LIBS.FF)' HANDOFF_CELL=$(HANDOFF_CELL) \
	    HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_CELL)_$$mode.sdc \
	    sta -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_FLOW)/handoff_check_timing.tcl \
	    > $(HANDOFF_WORK)/check_$$mode.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|Error)' $(HANDOFF_WORK)/check_$$mode.log; \
	done; exit $${status:-0}

include $(HANDOFF_FLOW)/readin.mk

# a variant's or the derivative's timing models against those of the base's own layout, arc by arc; make
# handoff builds the base's package first (make handoff compare-models HANDOFF_VARIANT=eco_NAME, or
# CONFIGURATION=parapet_rxa_ctx64)
HANDOFF_BASE_DIR := $(HANDOFF_REPO)/build/handoff

compare-models: $(HANDOFF_MODELS)
	@test -s $(HANDOFF_BASE_DIR)/$(HANDOFF_CELL)_SS.lib || { echo "compare-models: no models in $(HANDOFF_BASE_DIR)"; exit 1; }
	for corner in SS FF; do \
	  echo "== $$corner"; \
	  python3 $(HANDOFF_REPO)/scripts/liberty_arcs.py $(HANDOFF_BASE_DIR)/$(HANDOFF_CELL)_$$corner.lib \
	    $(HANDOFF_DIR)/$(HANDOFF_CELL)_$$corner.lib 0.5 || exit 1; \
	done | tee $(HANDOFF_WORK)/models_against_base.txt; exit $${PIPESTATUS[0]}

# the abstract against the base's, part by part, failing if the outline or a pin differs
compare-abstract: $(HANDOFF_LEF)
	@test -s $(HANDOFF_BASE_DIR)/$(HANDOFF_CELL).lef || { echo "compare-abstract: no abstract in $(HANDOFF_BASE_DIR)"; exit 1; }
	mkdir -p $(HANDOFF_WORK)
	python3 $(HANDOFF_REPO)/scripts/lef_compare.py $(HANDOFF_BASE_DIR)/$(HANDOFF_CELL).lef $(HANDOFF_LEF) \
	  | tee $(HANDOFF_WORK)/abstract_against_base.txt; exit $${PIPESTATUS[0]}

# The comparison must fail on a copy of the abstract with hdr_valid moved north by one M4 track (0.048 um),
# with exit status 1 and that pin named, so that a comparison that cannot run does not count.
HANDOFF_ABSTRACT_TEST := $(HANDOFF_WORK)/abstract_test

test-compare-abstract: $(HANDOFF_LEF)
	mkdir -p $(HANDOFF_ABSTRACT_TEST)
	python3 $(HANDOFF_REPO)/tests/cases/abstract_bad.py $(HANDOFF_LEF) $(HANDOFF_ABSTRACT_TEST)/moved_pin.lef hdr_valid 0.048
	@python3 $(HANDOFF_REPO)/scripts/lef_compare.py $(HANDOFF_LEF) $(HANDOFF_ABSTRACT_TEST)/moved_pin.lef \
	  > $(HANDOFF_ABSTRACT_TEST)/moved_pin.log; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^differs: pin hdr_valid:' $(HANDOFF_ABSTRACT_TEST)/moved_pin.log; then \
	  echo "test-compare-abstract: FAIL, exit status $$status on the moved pin"; cat $(HANDOFF_ABSTRACT_TEST)/moved_pin.log; exit 1; \
	fi; \
	echo "test-compare-abstract: pass, the comparison failed: $$(grep '^differs' $(HANDOFF_ABSTRACT_TEST)/moved_pin.log)"
