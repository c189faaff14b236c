# the project's own checks, for the targets that the sign-off command does not measure, on the layout
# that OWN_DEF names (the placed one by default) and on the RTL; own-selftest runs each on its faulty input

OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(OWN_ROOT)/flow/configuration.mk
OWN_SCRIPTS := $(OWN_ROOT)/scripts
OWN_BUILD := $(CONFIGURATION_BUILD)/own
OWN_CASES := $(OWN_ROOT)/tests/cases
OWN_RESULTS := $(CONFIGURATION_BUILD)/flow/results/asap7/parapet_rxa/base
OWN_DEF ?= $(OWN_RESULTS)/3_place.def
OWN_PYTHON ?= python3 -B

OWN_LEF_DIR := $(OWN_ROOT)/build/platform/asap7_7m/lef
OWN_MACROS := $(CONFIGURATION_MACROS)
OWN_LEFS = $(OWN_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(OWN_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(OWN_MACROS),$(OWN_LEF_DIR)/$(macro).lef)
OWN_CELL_MODELS ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell
OWN_MACRO_MODELS := $(foreach macro,$(OWN_MACROS),$(OWN_ROOT)/models/$(macro).v)
# the design whose RTL the four-state run takes: a metal-only change names the design.json of its patched copy
OWN_DESIGN ?= $(CONFIGURATION_DESIGN)
OWN_RTL = $(shell cd $(OWN_ROOT) && $(OWN_PYTHON) -c "import json; print(' '.join(json.load(open('$(OWN_DESIGN)'))['files']))")

OWN_LAYOUT = $(abspath $(OWN_DEF))
OWN_NAME = $(basename $(notdir $(OWN_DEF)))
OWN_NETLIST = $(OWN_BUILD)/$(OWN_NAME).v
OWN_CHAINS = $(OWN_BUILD)/$(OWN_NAME).chains

OWN_CHECKS := own-slvt own-utilization own-scan-chains own-scan-shift own-xcheck

.PHONY: own-checks own-selftest own-platform own-netlist $(OWN_CHECKS)

# every check runs, even after one has failed, so that the summary lists all of them
own-checks:
	@mkdir -p $(OWN_BUILD); passed=0; failed=0; : > $(OWN_BUILD)/$(OWN_NAME).summary; \
	for check in $(OWN_CHECKS); do \
	  log=$(OWN_BUILD)/$(OWN_NAME).$$check.log; \
	  if $(MAKE) --no-print-directory -f $(OWN_ROOT)/tools/own.mk $$check OWN_DEF=$(OWN_LAYOUT) > $$log 2>&1; \
	  then passed=$$((passed + 1)); result=pass; else failed=$$((failed + 1)); result=FAIL; fi; \
	  figures=$$(grep -h '^FIGURE' $$log | cut -d' ' -f2-4 | paste -sd ';' -); \
	  printf '%-16s %-4s  %s\n' $$check $$result "$${figures:-no figure}" | tee -a $(OWN_BUILD)/$(OWN_NAME).summary; \
	done; \
	echo "own checks on $(OWN_LAYOUT): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-platform:
	@test -s $(OWN_LEF_DIR)/asap7_tech_1x_201209.lef || $(MAKE) --no-print-directory -C $(OWN_ROOT)/flow platform

# a missing layout is left to the scripts, which fail on it with their figure
own-slvt:
	cd $(OWN_SCRIPTS) && $(OWN_PYTHON) slvt_share.py $(OWN_LAYOUT)

own-utilization: | own-platform
	cd $(OWN_SCRIPTS) && $(OWN_PYTHON) utilization.py $(OWN_LAYOUT) $(OWN_LEFS) --config $(OWN_ROOT)/flow/config.mk

# the layout's netlist, written again whenever the layout is newer
$(OWN_NETLIST): $(wildcard $(OWN_LAYOUT)) $(OWN_SCRIPTS)/write_netlist.tcl | own-platform
	mkdir -p $(OWN_BUILD)
	@test -s $(OWN_LAYOUT) || { echo "FIGURE layout_netlist unknown FAIL (no layout at $(OWN_LAYOUT))"; exit 1; }
	NETLIST_LEFS='$(OWN_LEFS)' NETLIST_DEF=$(OWN_LAYOUT) NETLIST_OUT=$@.part \
	  openroad -no_splash -exit $(OWN_SCRIPTS)/write_netlist.tcl > $(OWN_BUILD)/$(OWN_NAME).netlist.log 2>&1 || \
	  { tail -n 20 $(OWN_BUILD)/$(OWN_NAME).netlist.log; exit 1; }
	mv $@.part $@

own-netlist: $(OWN_NETLIST)

own-scan-chains: $(OWN_NETLIST)
	cd $(OWN_SCRIPTS) && $(OWN_PYTHON) scan_chains.py $(OWN_NETLIST) --write $(OWN_CHAINS)

$(OWN_BUILD)/models/models.f: $(OWN_SCRIPTS)/cell_models.sh
	$(OWN_SCRIPTS)/cell_models.sh $(OWN_CELL_MODELS) $(OWN_BUILD)/models

# the chains as the tracer found them give each chain's length and polarity to the shift bench
own-scan-shift: $(OWN_NETLIST) $(OWN_BUILD)/models/models.f
	cd $(OWN_SCRIPTS) && $(OWN_PYTHON) scan_chains.py $(OWN_NETLIST) --write $(OWN_CHAINS) > /dev/null || \
	  { echo "FIGURE scan_shift_chains unknown FAIL (the chains could not be traced)"; exit 1; }
	$(call own_scan_shift,$(OWN_NETLIST),$(OWN_CHAINS),$(OWN_BUILD)/$(OWN_NAME).shift.log)

define own_scan_shift
	cd $(OWN_ROOT) && $(OWN_NETLIST_SIM) -f $(OWN_BUILD)/models/models.f $(OWN_MACRO_MODELS) $(1) \
	  scripts/scan_shift_tb.sv --top scan_shift_tb +chains=$(2) > $(3) 2>&1; status=$$?; \
	  grep -E '^(chain|FIGURE)|ERROR|rror:' $(3); \
	  test $$status -eq 0 && grep -q '^FIGURE scan_shift_chains .* PASS' $(3)
endef

# four-state run of the RTL from an unknown start
define own_xcheck
	mkdir -p $(OWN_BUILD)/xcheck
	printf '%s\n' $(1) tb/xcheck/xcheck_tb.sv > $(OWN_BUILD)/xcheck/$(2).f
	cd $(OWN_ROOT) && $(OWN_RTL_SIM) -f $(OWN_BUILD)/xcheck/$(2).f --top xcheck_tb \
	  > $(OWN_BUILD)/xcheck/$(2).log 2>&1; status=$$?; \
	  grep -E '^(xcheck|FIGURE)|unknown control|before reset|ERROR|rror:' $(OWN_BUILD)/xcheck/$(2).log; \
	  test $$status -eq 0 && grep -q '^FIGURE xcheck_unknown_cycles .* PASS' $(OWN_BUILD)/xcheck/$(2).log
endef

own-xcheck:
	$(call own_xcheck,$(OWN_RTL) $(addprefix models/,$(notdir $(wildcard $(OWN_ROOT)/models/*.v))),rtl)

# Each faulty input must fail its check with a FIGURE line that says FAIL, so that a crash or a missing
# tool does not count as the expected failure.
define own_expect_fail
	@echo "selftest: $(1)"; \
	if $(MAKE) --no-print-directory -f $(OWN_ROOT)/tools/own.mk $(2) > $(OWN_BUILD)/selftest/$(1).log 2>&1; then \
	  echo "  passed, but must fail"; cat $(OWN_BUILD)/selftest/$(1).log; exit 1; \
	elif ! grep -q '^FIGURE .* FAIL' $(OWN_BUILD)/selftest/$(1).log; then \
	  echo "  failed without a FIGURE ... FAIL line"; cat $(OWN_BUILD)/selftest/$(1).log; exit 1; \
	else \
	  grep '^FIGURE .* FAIL' $(OWN_BUILD)/selftest/$(1).log | sed 's/^/  /'; \
	fi
endef

own-selftest: | own-platform
	@rm -rf $(OWN_BUILD)/selftest; mkdir -p $(OWN_BUILD)/selftest
	$(call own_expect_fail,slvt_heavy,own-slvt OWN_DEF=$(OWN_CASES)/slvt_heavy.def)
	$(call own_expect_fail,utilization_low,own-utilization OWN_DEF=$(OWN_CASES)/utilization_low.def)
	$(call own_expect_fail,missing_layout,own-slvt OWN_DEF=$(OWN_BUILD)/selftest/missing.def)
	$(call own_expect_fail,layout_damaged,own-utilization OWN_DEF=$(OWN_CASES)/layout_damaged.def)
	$(call own_expect_fail,netlist_damaged,own-selftest-netlist)
	$(call own_expect_fail,scan_uneven,own-selftest-scan-chains)
	$(call own_expect_fail,scan_off_chain,own-selftest-scan-off-chain)
	$(call own_expect_fail,scan_shift_bad,own-selftest-scan-shift)
	$(call own_expect_fail,xcheck_unreset,own-selftest-xcheck)
	@echo "selftest: every check failed its faulty input"

.PHONY: own-selftest-scan-chains own-selftest-scan-off-chain own-selftest-netlist own-selftest-scan-shift own-selftest-xcheck

own-selftest-scan-chains:
	cd $(OWN_SCRIPTS) && $(OWN_PYTHON) scan_chains.py $(OWN_CASES)/scan_uneven.v

own-selftest-scan-off-chain:
	cd $(OWN_SCRIPTS) && $(OWN_PYTHON) scan_chains.py $(OWN_CASES)/scan_off_chain.v

own-selftest-netlist:
	cd $(OWN_SCRIPTS) && $(OWN_PYTHON) scan_chains.py $(OWN_CASES)/netlist_damaged.v

# the faulty netlist traces cleanly, so only the simulation can find its fault
own-selftest-scan-shift: $(OWN_BUILD)/models/models.f
	cd $(OWN_SCRIPTS) && $(OWN_PYTHON) scan_chains.py $(OWN_CASES)/scan_shift_bad.v \
	  --write $(OWN_BUILD)/selftest/scan_shift_bad.chains
	$(call own_scan_shift,$(OWN_CASES)/scan_shift_bad.v,$(OWN_BUILD)/selftest/scan_shift_bad.chains,$(OWN_BUILD)/selftest/scan_shift_bad.sim.log)

own-selftest-xcheck:
	$(call own_xcheck,tests/cases/xcheck_unreset.sv,unreset)
