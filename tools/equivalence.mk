# equivalence of the placed netlist with the RTL, and the layout tool command for the CI checks on the
# placed database; included by flow/ci.mk

EQCHECK ?= eqcheck
EQ_GATESYN ?= gatesyn
CI_LAYOUT_RUN ?= laypnr -no_splash -exit
EQ_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eqcheck
EQ_DIR := $(CI_BUILD)/eqcheck
EQ_BUDGET_S ?= 300
EQ_RTL = $(sort $(wildcard $(CI_REPO)/rtl/*.sv))
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
EQ_LIBS = $(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(foreach lib,$(realpath $(CI_LIBS)),'$(lib)')))

.PHONY: equivalence

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder with the inputs in in/
equivalence: $(CI_ODB)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "equivalence: inner stages of synthesis"
	EQ_STAGES=$(EQ_DIR)/in/stages $(MAKE) --no-print-directory -f $(CI_REPO)/flow/Makefile synth \
	  THREADS=$(CI_THREADS) GATESYN='$(EQ_GATESYN) $(EQ_TOOLS)/stages.tcl' \
	  SYNTH_NETLIST=$(EQ_DIR)/synth/$(CI_TOP).v SYNTH_REPORTS=$(EQ_DIR)/synth > $(EQ_DIR)/stages.log 2>&1 || \
	  { tail -20 $(EQ_DIR)/stages.log; exit 1; }
	@# the stages guide the proof only if they come from the run whose netlist was placed
	@cmp -s $(EQ_DIR)/synth/$(CI_TOP).v $(CI_RESULTS)/1_2_yosys.v || \
	  { echo "equivalence: synthesis now gives another netlist than the one that was placed"; exit 1; }
	@echo "equivalence: placed netlist"
	EQ_ODB=$(CI_ODB) EQ_NETLIST=$(CI_BUILD)/$(CI_TOP)_placed.v EQ_NETLIST_COPY=$(EQ_DIR)/in/placed_without_scan.v \
	  EQ_SCAN_OUTPUTS=scan_out $(CI_LAYOUT_RUN) $(EQ_TOOLS)/netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || \
	  { cat $(EQ_DIR)/netlist.log; exit 1; }
	@echo "equivalence: reference"
	@# every macro stays, as synthesis keeps them, also the ones whose outputs nothing reads
	$(EQ_GATESYN) ref --top $(CI_TOP) $(foreach lib,$(realpath $(CI_LIBS)),--lib $(lib)) --all-boxes \
	  --remove-port scan_out --findings $(EQ_DIR)/reference.findings --threads $(CI_THREADS) \
	  -o $(EQ_DIR)/in/reference.v $(EQ_RTL) > $(EQ_DIR)/reference.log 2>&1 || { cat $(EQ_DIR)/reference.log; exit 1; }
	sed -e 's|@TOP@|$(CI_TOP)|' -e 's|@THREADS@|$(CI_THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	  -e "s|@LIBS@|$(EQ_LIBS)|" \
	  $(EQ_TOOLS)/placed.yaml > $(EQ_DIR)/placed.yaml
	@echo "equivalence: proof, at most $(EQ_BUDGET_S) s"
	@cd $$(cd $(EQ_DIR) && pwd -P) && start=$$(date +%s) && \
	  { $(EQCHECK) --config placed.yaml > run.log 2>&1; status=$$?; } ; \
	  tail -3 run.log; echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
