# CI targets on the flow through placement: make -f flow/ci.mk ci-flow ci-selftest

SHELL := /bin/bash
CI_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
CI_REPO := $(abspath $(dir $(CI_MK))/..)
include $(CI_REPO)/flow/configuration.mk
CI_BUILD := $(CONFIGURATION_BUILD)/ci
CI_THREADS ?= 4
CI_TOP := parapet_rxa
CI_RESULTS := $(CONFIGURATION_BUILD)/flow/results/asap7/$(CI_TOP)/base
CI_ODB := $(CI_RESULTS)/3_place.odb
CI_DEF := $(CI_RESULTS)/3_place.def
CI_SDCS := $(CI_REPO)/constraints/func.sdc $(CI_REPO)/constraints/shift.sdc
CI_FLOW = $(MAKE) --no-print-directory -C $(CI_REPO)/flow THREADS=$(CI_THREADS)

# slow corner, standard cells first so that their units hold
CI_LIB_DIR := $(CI_REPO)/build/platform/asap7_7m/lib/NLDM
CI_MACROS := $(CONFIGURATION_MACROS)
CI_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(CI_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,$(CI_MACROS),$(CI_LIB_DIR)/$(macro).lib)

CI_CHECK = CHECK_LIBS='$(CI_LIBS)' $(CI_LAYOUT_RUN) $(CI_REPO)/flow/check_flow.tcl
CI_STEPS := check-flow ci-floorplan equivalence early-signoff

.PHONY: ci-flow ci-selftest ci-place check-flow ci-floorplan early-signoff test-check-flow \
  ci-synth ci-ctx64 ci-ctx64-steps ci-ctx64-and-model ci-ctx64-beside-model

# every step runs, even after one has failed, so that a run lists all that is wrong
ci-flow:
	mkdir -p $(CI_BUILD)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -f $(CI_MK) ci-place; then \
	  printf '%-16s pass  %4d s\n' place $$(( $$(date +%s) - start )) > $(CI_BUILD)/ci-flow.txt; \
	else \
	  printf '%-16s FAIL  %4d s\n' place $$(( $$(date +%s) - start )) > $(CI_BUILD)/ci-flow.txt; \
	  cat $(CI_BUILD)/ci-flow.txt; exit 1; \
	fi; \
	failed=0; \
	for step in $(CI_STEPS); do \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(CI_MK) $$step; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-16s %-4s  %4d s\n' $$step $$result $$(( $$(date +%s) - begin )) >> $(CI_BUILD)/ci-flow.txt; \
	done; \
	printf '%-16s %-4s  %4d s\n' ci-flow $$( [ $$failed = 0 ] && echo pass || echo FAIL ) $$(( $$(date +%s) - start )) >> $(CI_BUILD)/ci-flow.txt; \
	cat $(CI_BUILD)/ci-flow.txt; \
	exit $$failed

ci-synth:
	$(CI_FLOW) synth

ci-place:
	$(CI_FLOW) place

$(CI_ODB):
	$(CI_FLOW) place

check-flow: $(CI_ODB)
	mkdir -p $(CI_BUILD)
	CHECK_ODB=$< CHECK_SDCS='$(CI_SDCS)' $(CI_CHECK) 2>&1 | tee $(CI_BUILD)/check_flow.log; exit $${PIPESTATUS[0]}

ci-floorplan: $(CI_ODB)
	$(CI_FLOW) check-floorplan

early-signoff: $(CI_ODB)
	cd $(CI_REPO) && signoff run signoff/$(CONFIGURATION).toml -j $(CI_THREADS) --early $(CI_DEF) \
	  --out $(patsubst $(CI_REPO)/%,%,$(CONFIGURATION_BUILD))/signoff/early

# The derivative: its synthesis and placement, the flow and floorplan checks, the proof of its placed
# netlist against its RTL, and the sign-off command's early checks on its placed DEF, which judge its taps
# as well. The steps after
# placement run even after one has failed; without a placed layout they count as failed. A step that
# runs past its limit fails.
CI_CTX64 := parapet_rxa_ctx64
CI_CTX64_STEPS := ci-synth ci-place check-flow ci-floorplan equivalence early-signoff
CI_STEP_LIMIT_S ?= 1800

ci-ctx64:
	@$(MAKE) --no-print-directory -f $(CI_MK) CONFIGURATION=$(CI_CTX64) ci-ctx64-steps

ci-ctx64-steps:
	mkdir -p $(CI_BUILD)
	@start=$$(date +%s); failed=0; missing=; : > $(CI_BUILD)/ci-ctx64.txt; \
	for step in $(CI_CTX64_STEPS); do \
	  begin=$$(date +%s); note=; \
	  if [ -n "$$missing" ]; then \
	    result=FAIL; note="not run: $$missing failed"; \
	  else \
	    timeout -k 60 $(CI_STEP_LIMIT_S) $(MAKE) --no-print-directory -f $(CI_MK) $$step; status=$$?; \
	    if [ $$status = 0 ]; then result=pass; else result=FAIL; fi; \
	    [ $$status = 124 -o $$status = 137 ] && note="stopped after $(CI_STEP_LIMIT_S) s"; \
	    case $$step:$$result in ci-synth:FAIL|ci-place:FAIL) missing=$$step;; esac; \
	  fi; \
	  [ $$result = pass ] || failed=1; \
	  printf '%-16s %-4s  %4d s  %s\n' $$step $$result $$(( $$(date +%s) - begin )) "$$note" >> $(CI_BUILD)/ci-ctx64.txt; \
	done; \
	printf '%-16s %-4s  %4d s  %s\n' ci-ctx64 $$( [ $$failed = 0 ] && echo pass || echo FAIL ) \
	  $$(( $$(date +%s) - start )) $(CONFIGURATION) >> $(CI_BUILD)/ci-ctx64.txt; \
	cat $(CI_BUILD)/ci-ctx64.txt; \
	exit $$failed

# CI runs the derivative's part beside the models, which use two cores, so that the two parts together use
# six. The derivative's output goes to its own log, printed once the models are done.
ci-ctx64-and-model:
	@$(MAKE) --no-print-directory -f $(CI_MK) CONFIGURATION=$(CI_CTX64) ci-ctx64-beside-model

ci-ctx64-beside-model:
	@mkdir -p $(CI_BUILD); rm -f $(CI_BUILD)/ci-ctx64.txt; \
	echo "ci-ctx64: $(CONFIGURATION) runs beside the models, its output in $(CI_BUILD)/ci-ctx64.log"; \
	$(MAKE) --no-print-directory -f $(CI_MK) ci-ctx64-steps > $(CI_BUILD)/ci-ctx64.log 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory -C $(CI_REPO) CONFIGURATION=parapet_rxa model; model=$$?; \
	wait $$part; derivative=$$?; \
	echo "ci-ctx64: output of $(CONFIGURATION)"; \
	cat $(CI_BUILD)/ci-ctx64.log; \
	test -s $(CI_BUILD)/ci-ctx64.txt || echo "ci-ctx64 FAIL: no summary, exit $$derivative"; \
	[ $$model = 0 ] || echo "model FAIL: exit $$model"; \
	test $$model = 0 -a $$derivative = 0

# the flow check must fail each faulty input, and name the fault that was planted in it
CI_CASES := $(CI_REPO)/tests/cases
CI_CASE_DIR := $(CI_BUILD)/cases

define failing_case
	if $(2) > $(CI_CASE_DIR)/$(1).log 2>&1; then \
	  echo "flow check passed $(1), which holds a known fault"; exit 1; \
	fi
endef

define reported
	grep '^MISS .*$(2)' $(CI_CASE_DIR)/$(1).log || \
	  { echo "flow check failed $(1) without reporting '$(2)'"; cat $(CI_CASE_DIR)/$(1).log; exit 1; }
endef

define planted_case
	CASE_ODB=$(CI_ODB) CASE_OUT=$(CI_CASE_DIR)/$(1).odb $(CI_LAYOUT_RUN) $(CI_CASES)/$(1).tcl > $(CI_CASE_DIR)/$(1).plant.log 2>&1 || \
	  { cat $(CI_CASE_DIR)/$(1).plant.log; exit 1; }
endef

test-check-flow: $(CI_ODB)
	rm -rf $(CI_CASE_DIR)
	mkdir -p $(CI_CASE_DIR)
	@$(call failing_case,missing_port,CHECK_ODB=$(CI_ODB) CHECK_SDCS='$(CI_CASES)/missing_port.sdc' $(CI_CHECK))
	@$(call reported,missing_port,constraints match nothing)
	@$(call reported,missing_port,unconstrained endpoints)
	@$(call planted_case,supply_open)
	@$(call failing_case,supply_open,CHECK_ODB=$(CI_CASE_DIR)/supply_open.odb CHECK_SDCS='$(CI_SDCS)' $(CI_CHECK))
	@$(call reported,supply_open,supply pins are not on a supply net)
	@$(call reported,supply_open,power grid of VSS)
	@$(call planted_case,macro_off_grid)
	@$(call failing_case,macro_off_grid,CHECK_ODB=$(CI_CASE_DIR)/macro_off_grid.odb CHECK_SDCS='$(CI_SDCS)' $(CI_CHECK))
	@$(call reported,macro_off_grid,u_l6_odd.u_macro .* off the placement grid)
	@$(call reported,macro_off_grid,u_l7_odd.u_macro .* outside the core)
	@echo "flow check failed every faulty input, each for its planted fault"

ci-selftest:
	@failed=0; \
	$(MAKE) --no-print-directory -f $(CI_MK) test-check-flow || failed=1; \
	$(CI_FLOW) test-check-floorplan || failed=1; \
	$(CI_FLOW) test-spares || failed=1; \
	exit $$failed

include $(CI_REPO)/tools/equivalence.mk
