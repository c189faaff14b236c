# read-in trial of the hand-off folder, as the chip integration team reads it: make readin-trial
# set-up script from a clean kit: make check-setup; both on faulty inputs: make test-readin

SHELL := /bin/bash
READIN_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
READIN_REPO := $(abspath $(dir $(READIN_MK))/..)
READIN_FLOW := $(READIN_REPO)/flow
include $(READIN_FLOW)/configuration.mk
# the package of the variant that make handoff built (HANDOFF_VARIANT), the release's base by default
READIN_VARIANT := $(if $(filter-out base,$(HANDOFF_VARIANT)),_$(HANDOFF_VARIANT))
READIN_PACKAGE ?= $(CONFIGURATION_BUILD)/handoff$(READIN_VARIANT)
READIN_DIR ?= $(CONFIGURATION_BUILD)/readin$(READIN_VARIANT)
READIN_KIT_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
READIN_KIT := $(READIN_KIT_HOME)/platforms/asap7
READIN_CELL := parapet_rxa
READIN_THREADS ?= 4
PYTHON_EXE ?= python3

include $(READIN_REPO)/tools/handoff.mk

# what the folder must deliver
READIN_FILES := $(addprefix $(READIN_CELL),.gds .lef _SS.lib _FF.lib .v _pg.v .spef _func.sdc _shift.sdc) \
  flow/platform.sh flow/check_platform.sh SETUP.txt

# the view that the set-up script writes into the empty folder; standard cells first, so that their units hold
READIN_VIEW = $(READIN_DIR)/asap7_7m
READIN_LIB_DIR = $(READIN_VIEW)/lib/NLDM
READIN_CELL_LIBS.SS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(READIN_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
READIN_CELL_LIBS.FF = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(READIN_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*)))
READIN_MACRO_LIBS = $(foreach macro,$(CONFIGURATION_MACROS),$(READIN_LIB_DIR)/$(macro).lib)
READIN_CELL_LEFS = $(foreach vt,R L SL,$(READIN_VIEW)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
READIN_TOP = $(READIN_DIR)/$(READIN_CELL)_pair.v

# A model pin may read up to 15 ps tighter than the block, because one setup value stands for every
# register behind the pin. It may read at most 5 ps looser, the few ps by which a port's driver differs
# when it sees the pin's lumped capacitance instead of the routed net.
READIN_TIGHTER := 15
READIN_LOOSER := 5

READIN_STAGES := package setup top link-SS flat-SS timing-SS link-FF flat-FF timing-FF gds

.PHONY: readin-trial check-setup test-readin $(addprefix readin-,$(READIN_STAGES))

# Every stage runs, even after one has failed, so that the summary lists all that is wrong. Each stage is
# a make of its own, because the libraries exist only once the set-up script has run.
readin-trial:
	rm -rf $(READIN_DIR)
	mkdir -p $(READIN_DIR)
	@failed=0; \
	for stage in $(READIN_STAGES); do \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(READIN_MK) readin-$$stage READIN_PACKAGE=$(READIN_PACKAGE) \
	    READIN_DIR=$(READIN_DIR) > $(READIN_DIR)/$$stage.log 2>&1; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-10s %-4s %4d s  %s\n' $$stage $$result $$(( $$(date +%s) - begin )) \
	    "$$(grep -E '^FAIL' $(READIN_DIR)/$$stage.log | head -n 1)" | tee -a $(READIN_DIR)/summary.txt; \
	done; \
	echo "read-in trial of $(READIN_PACKAGE): $$(( $(words $(READIN_STAGES)) - failed )) stages passed, $$failed failed" \
	  | tee -a $(READIN_DIR)/summary.txt; \
	test $$failed -eq 0

readin-package:
	bash $(READIN_FLOW)/readin_package.sh $(READIN_PACKAGE) $(READIN_KIT) $(READIN_FILES)

readin-setup:
	FLOW_HOME=$(READIN_KIT_HOME) bash $(READIN_PACKAGE)/flow/platform.sh $(READIN_VIEW)

readin-top:
	python3 $(READIN_FLOW)/readin_top.py $(READIN_PACKAGE)/$(READIN_CELL).lef $(READIN_CELL) $(READIN_TOP)

readin-link-SS readin-link-FF: readin-link-%:
	test -n "$(READIN_CELL_LIBS.$*)"
	READIN_CELL=$(READIN_CELL) READIN_CORNER=$* READIN_TECH_LEF=$(READIN_VIEW)/lef/asap7_tech_1x_201209.lef \
	  READIN_CELL_LEFS='$(READIN_CELL_LEFS)' READIN_BLOCK_LEF=$(READIN_PACKAGE)/$(READIN_CELL).lef \
	  READIN_LIBS='$(READIN_CELL_LIBS.$*)' READIN_MODEL=$(READIN_PACKAGE)/$(READIN_CELL)_$*.lib READIN_TOP=$(READIN_TOP) \
	  $(READIN_LAYOUT_RUN) $(READIN_FLOW)/readin_link.tcl

# the block's own timing: its netlist and parasitics with the kit's libraries
readin-flat-SS readin-flat-FF: readin-flat-%:
	test -n "$(READIN_CELL_LIBS.$*)"
	READIN_LIBS='$(READIN_CELL_LIBS.$*) $(READIN_MACRO_LIBS)' READIN_CELL=$(READIN_CELL) READIN_CORNER=$* \
	  READIN_NETLIST=$(READIN_PACKAGE)/$(READIN_CELL).v READIN_SPEF=$(READIN_PACKAGE)/$(READIN_CELL).spef \
	  READIN_SDC=$(READIN_PACKAGE)/$(READIN_CELL)_func.sdc READIN_FIGURES=$(READIN_DIR)/block_$*.txt \
	  sta -no_splash -threads $(READIN_THREADS) -exit $(READIN_FLOW)/readin_flat.tcl

readin-timing-SS readin-timing-FF: readin-timing-%:
	test -n "$(READIN_CELL_LIBS.$*)"
	READIN_LIBS='$(READIN_CELL_LIBS.$*)' READIN_MODEL=$(READIN_PACKAGE)/$(READIN_CELL)_$*.lib READIN_CELL=$(READIN_CELL) \
	  READIN_CORNER=$* READIN_TOP=$(READIN_TOP) READIN_FIGURES=$(READIN_DIR)/block_$*.txt \
	  READIN_TABLE=$(READIN_DIR)/ports_$*.txt READIN_TIGHTER=$(READIN_TIGHTER) READIN_LOOSER=$(READIN_LOOSER) \
	  sta -no_splash -threads $(READIN_THREADS) -exit $(READIN_FLOW)/readin_timing.tcl

readin-gds:
	$(PYTHON_EXE) $(READIN_FLOW)/readin_gds.py $(READIN_PACKAGE)/$(READIN_CELL).gds $(READIN_PACKAGE)/$(READIN_CELL).lef \
	  $(READIN_VIEW)/KLayout/asap7.lyt $(READIN_DIR)/$(READIN_CELL)_pair.gds

# the set-up script from the clean kit, against the kit and against the view that the flow used
READIN_SETUP_DIR = $(READIN_DIR)/setup
READIN_FLOW_VIEW := $(READIN_REPO)/build/platform/asap7_7m
READIN_ROUTED_GDS := $(CONFIGURATION_BUILD)/flow/results/asap7/$(READIN_CELL)/base/6_final.gds

check-setup:
	rm -rf $(READIN_SETUP_DIR)
	mkdir -p $(READIN_SETUP_DIR)
	FLOW_HOME=$(READIN_KIT_HOME) bash $(READIN_FLOW)/platform.sh $(READIN_SETUP_DIR)/asap7_7m
	@status=0; \
	python3 $(READIN_FLOW)/readin_setup.py $(READIN_KIT) $(READIN_SETUP_DIR)/asap7_7m $(READIN_FLOW_VIEW) || status=1; \
	for gds in $(READIN_ROUTED_GDS) $(READIN_PACKAGE)/$(READIN_CELL).gds; do \
	  $(PYTHON_EXE) $(READIN_FLOW)/check_gds_layers.py $$gds $(READIN_SETUP_DIR)/asap7_7m/KLayout/asap7.lyt || status=1; \
	done; \
	exit $$status

# Each faulty view goes into a copy of the hand-off folder with its checksums renewed, so that only the
# check meant to catch it can fail. The trial must fail in its GDS stage and in no stage that the trial of
# the hand-off folder itself passed, whose summary must therefore be there.
READIN_CASES_DIR = $(READIN_DIR)/cases
READIN_CASE_SCRIPT := $(READIN_REPO)/tests/cases/readin_bad.py

test-readin:
	rm -rf $(READIN_CASES_DIR)
	mkdir -p $(READIN_CASES_DIR)
	@test -s $(READIN_DIR)/summary.txt || { echo "test-readin: no trial of the hand-off folder in $(READIN_DIR)"; exit 1; }
	@status=0; \
	baseline=$$(awk '$$2 == "FAIL" { print $$1 }' $(READIN_DIR)/summary.txt | sort | tr '\n' ' '); \
	for case in moved-pin m8-shape; do \
	  package=$(READIN_CASES_DIR)/$$case/package; \
	  mkdir -p $$package/flow; \
	  for file in $(READIN_FILES); do ln -s $(READIN_PACKAGE)/$$file $$package/$$file; done; \
	  if [ $$case = moved-pin ]; then \
	    expected='FAIL: M4 pin shapes'; \
	    rm $$package/$(READIN_CELL).lef; \
	    python3 $(READIN_CASE_SCRIPT) moved-pin $(READIN_PACKAGE)/$(READIN_CELL).lef $$package/$(READIN_CELL).lef hdr_valid; \
	  else \
	    expected='FAIL: no shape on M8'; \
	    rm $$package/$(READIN_CELL).gds; \
	    $(PYTHON_EXE) $(READIN_CASE_SCRIPT) m8-shape $(READIN_PACKAGE)/$(READIN_CELL).gds $$package/$(READIN_CELL).gds \
	      $(READIN_KIT)/KLayout/asap7.lyt; \
	  fi || { echo "$$case: could not make the faulty view"; status=1; continue; }; \
	  (cd $$package && sha256sum $(READIN_FILES) > SHA256SUMS); \
	  trial=$(READIN_CASES_DIR)/$$case/trial; \
	  if $(MAKE) --no-print-directory -f $(READIN_MK) readin-trial READIN_PACKAGE=$$package READIN_DIR=$$trial \
	    > $(READIN_CASES_DIR)/$$case/trial.log 2>&1; then \
	    echo "$$case: FAIL, the trial passed"; status=1; \
	  elif [ "$$(awk '$$2 == "FAIL" && $$1 != "gds" { print $$1 }' $$trial/summary.txt | sort | tr '\n' ' ')" != "$$baseline" ] \
	    || ! grep -q '^gds .*FAIL' $$trial/summary.txt || ! grep -q "^$$expected" $$trial/gds.log; then \
	    echo "$$case: FAIL, the trial failed elsewhere:"; cat $$trial/summary.txt; status=1; \
	  else \
	    echo "$$case: pass, the trial failed in its GDS stage: $$(grep -m 1 "^$$expected" $$trial/gds.log)"; \
	    [ -z "$$baseline" ] || echo "$$case: as the trial of the hand-off folder itself, it also failed in $$baseline"; \
	  fi; \
	done; \
	view=$(READIN_CASES_DIR)/wire-value/asap7_7m; \
	FLOW_HOME=$(READIN_KIT_HOME) bash $(READIN_FLOW)/platform.sh $$view > $(READIN_CASES_DIR)/wire-value.log 2>&1 \
	  && python3 $(READIN_CASE_SCRIPT) wire-value $$view/setRC.tcl || { echo "wire-value: could not make the view"; status=1; }; \
	if python3 $(READIN_FLOW)/readin_setup.py $(READIN_KIT) $$view >> $(READIN_CASES_DIR)/wire-value.log 2>&1; then \
	  echo "wire-value: FAIL, the set-up check passed"; status=1; \
	elif ! grep -q '^FAIL: setRC.tcl differs' $(READIN_CASES_DIR)/wire-value.log; then \
	  echo "wire-value: FAIL, the set-up check failed elsewhere"; grep '^FAIL' $(READIN_CASES_DIR)/wire-value.log; status=1; \
	else \
	  echo "wire-value: pass, the set-up check failed: $$(grep -m 1 '^FAIL' $(READIN_CASES_DIR)/wire-value.log)"; \
	fi; \
	exit $$status
