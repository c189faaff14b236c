# equivalence of the placed netlist with the RTL, and the layout tool command for the CI checks on the
# placed database; included by flow/ci.mk

EQCHECK ?= eqcheck
EQ_GATESYN ?= gatesyn
CI_LAYOUT_RUN ?= laypnr -no_splash -exit
EQ_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eqcheck
EQ_DIR := $(CI_BUILD)/eqcheck
EQ_BUDGET_S ?= 300
EQ_RTL = $(sort $(addprefix $(CI_REPO)/,$(CONFIGURATION_RTL)))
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

# synthesis netlist of a build against the RTL, with the registers that the sign-off's rtl check left to
# random cycles brought out as compare points
#   make equivalence-synth BUILD=DIR [SIGNOFF_DIR=DIR/signoff/parapet_rxa] [EQ_SYNTH_NETLIST=FILE]
BUILD ?= $(CONFIGURATION_BUILD)
SIGNOFF_DIR ?=
EQ_SYNTH_RESULT := $(BUILD)/flow/results/asap7/$(CI_TOP)/base/1_2_yosys.v
EQ_SYNTH_NETLIST ?= $(EQ_SYNTH_RESULT)
EQ_SYNTH_DIR ?= $(CONFIGURATION_BUILD)/equivalence_synth
EQ_SYNTH_BUDGET_S ?= 900
EQ_POINTS_RUN = python3 $(EQ_TOOLS)/points.py

# points of release 1.1, named as the sign-off names them
EQ_SYNTH_POINTS ?= u_bitmap.h4_missing[1] u_bitmap.h4_missing[2] u_bitmap.h4_missing[3] \
  u_bitmap.h4_missing[4] u_bitmap.h4_missing[5] u_bitmap.h4_missing[6] \
  u_admission.missing_digit[0][0] u_admission.missing_digit[0][1] u_admission.missing_digit[0][2] \
  u_admission.missing_digit[1][0] u_admission.missing_digit[1][1] u_admission.missing_digit[1][2] \
  u_admission.missing_digit[2][0] u_admission.missing_digit[2][1] u_admission.missing_digit[2][2] \
  u_admission.missing_digit[3][0]
EQ_POINTS_GIVEN = $(if $(SIGNOFF_DIR),--points $(SIGNOFF_DIR)/rtl/points.txt,--names $(EQ_SYNTH_POINTS))

.PHONY: equivalence-synth equivalence-synth-proof

# synthesis again, with its inner stages written to FOLDER/in/stages
#   $(call eq_stages,FOLDER,TARGET)
# the stages and their register record hold only for the run that wrote the build's netlist
define eq_stages
	@echo "$(2): inner stages of synthesis"
	EQ_STAGES=$(1)/in/stages $(MAKE) --no-print-directory -f $(CI_REPO)/flow/Makefile synth \
	  THREADS=$(CI_THREADS) GATESYN='$(EQ_GATESYN) $(EQ_TOOLS)/stages.tcl' \
	  SYNTH_NETLIST=$(1)/synth/$(CI_TOP).v SYNTH_REPORTS=$(1)/synth > $(1)/stages.log 2>&1 || \
	  { tail -20 $(1)/stages.log; exit 1; }
	@cmp -s $(1)/synth/$(CI_TOP).v $(EQ_SYNTH_RESULT) || \
	  { echo "$(2): synthesis of this checkout gives another netlist than $(EQ_SYNTH_RESULT)"; exit 1; }
endef

# the libraries are listed when the recipe is read, so the platform is made in a run of its own first
equivalence-synth:
	$(CI_FLOW) platform
	$(MAKE) --no-print-directory -f $(CI_MK) equivalence-synth-proof

equivalence-synth-proof:
	@test -f $(EQ_SYNTH_RESULT) || { echo "equivalence-synth: no synthesis netlist $(EQ_SYNTH_RESULT)"; exit 1; }
	@test -f $(EQ_SYNTH_NETLIST) || { echo "equivalence-synth: no netlist $(EQ_SYNTH_NETLIST)"; exit 1; }
	@test -z "$(SIGNOFF_DIR)" -o -f "$(SIGNOFF_DIR)/rtl/points.txt" || \
	  { echo "equivalence-synth: no points.txt in $(SIGNOFF_DIR)/rtl"; exit 1; }
	rm -rf $(EQ_SYNTH_DIR)
	mkdir -p $(EQ_SYNTH_DIR)/in
	$(call eq_stages,$(EQ_SYNTH_DIR),equivalence-synth)
	@echo "equivalence-synth: reference"
	$(EQ_GATESYN) ref --top $(CI_TOP) $(foreach lib,$(realpath $(CI_LIBS)),--lib $(lib)) --all-boxes \
	  --findings $(EQ_SYNTH_DIR)/reference.findings --threads $(CI_THREADS) \
	  -o $(EQ_SYNTH_DIR)/reference.v $(EQ_RTL) > $(EQ_SYNTH_DIR)/reference.log 2>&1 || \
	  { cat $(EQ_SYNTH_DIR)/reference.log; exit 1; }
	cp $(EQ_SYNTH_DIR)/reference.v.boxes $(EQ_SYNTH_DIR)/in/reference.v.boxes
	@echo "equivalence-synth: compare points"
	$(EQ_POINTS_RUN) observe $(EQ_POINTS_GIVEN) --reference $(EQ_SYNTH_DIR)/reference.v \
	  --netlist $(EQ_SYNTH_NETLIST) --ladder $(EQ_SYNTH_DIR)/in/stages/ladder.txt \
	  --out-reference $(EQ_SYNTH_DIR)/in/reference.v --out-netlist $(EQ_SYNTH_DIR)/in/synth.v \
	  --map $(EQ_SYNTH_DIR)/points.tsv
	sed -e 's|@TOP@|$(CI_TOP)|' -e 's|@THREADS@|$(CI_THREADS)|' -e 's|@BUDGET@|$(EQ_SYNTH_BUDGET_S)|' \
	  -e "s|@LIBS@|$(EQ_LIBS)|" \
	  $(EQ_TOOLS)/synth.yaml > $(EQ_SYNTH_DIR)/synth.yaml
	@echo "equivalence-synth: proof of $(EQ_SYNTH_NETLIST), at most $(EQ_SYNTH_BUDGET_S) s"
	@# a hang past the budget counts as no answer
	@cd $$(cd $(EQ_SYNTH_DIR) && pwd -P) && start=$$(date +%s) && \
	  { timeout $$(( $(EQ_SYNTH_BUDGET_S) + 120 )) $(EQCHECK) --config synth.yaml > run.log 2>&1; status=$$?; } ; \
	  tail -1 run.log; echo "equivalence-synth: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  $(EQ_POINTS_RUN) verdict --map points.tsv --reference in/reference.v --report report.json --status $$status

# final netlist of a build against the RTL, with scan held in functional mode and the same compare points
#   make equivalence-final BUILD=DIR [SIGNOFF_DIR=DIR/signoff/parapet_rxa] [EQ_FINAL_ODB=FILE]
EQ_FINAL_ODB ?= $(BUILD)/flow/results/asap7/$(CI_TOP)/base/6_final.odb
EQ_FINAL_DIR ?= $(CONFIGURATION_BUILD)/equivalence_final
EQ_FINAL_BUDGET_S ?= 900

.PHONY: equivalence-final equivalence-final-proof

equivalence-final:
	$(CI_FLOW) platform
	$(MAKE) --no-print-directory -f $(CI_MK) equivalence-final-proof

equivalence-final-proof:
	@test -f $(EQ_SYNTH_RESULT) || { echo "equivalence-final: no synthesis netlist $(EQ_SYNTH_RESULT)"; exit 1; }
	@test -f $(EQ_FINAL_ODB) || { echo "equivalence-final: no final database $(EQ_FINAL_ODB)"; exit 1; }
	@test -z "$(SIGNOFF_DIR)" -o -f "$(SIGNOFF_DIR)/rtl/points.txt" || \
	  { echo "equivalence-final: no points.txt in $(SIGNOFF_DIR)/rtl"; exit 1; }
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/in
	$(call eq_stages,$(EQ_FINAL_DIR),equivalence-final)
	@echo "equivalence-final: final netlist of $(EQ_FINAL_ODB)"
	EQ_ODB=$(EQ_FINAL_ODB) EQ_NETLIST=$(EQ_FINAL_DIR)/final.v EQ_NETLIST_COPY=$(EQ_FINAL_DIR)/final_without_scan.v \
	  EQ_SCAN_OUTPUTS=scan_out $(CI_LAYOUT_RUN) $(EQ_TOOLS)/netlist.tcl > $(EQ_FINAL_DIR)/netlist.log 2>&1 || \
	  { cat $(EQ_FINAL_DIR)/netlist.log; exit 1; }
	@echo "equivalence-final: reference"
	$(EQ_GATESYN) ref --top $(CI_TOP) $(foreach lib,$(realpath $(CI_LIBS)),--lib $(lib)) --all-boxes \
	  --remove-port scan_out --findings $(EQ_FINAL_DIR)/reference.findings --threads $(CI_THREADS) \
	  -o $(EQ_FINAL_DIR)/reference.v $(EQ_RTL) > $(EQ_FINAL_DIR)/reference.log 2>&1 || \
	  { cat $(EQ_FINAL_DIR)/reference.log; exit 1; }
	cp $(EQ_FINAL_DIR)/reference.v.boxes $(EQ_FINAL_DIR)/in/reference.v.boxes
	@echo "equivalence-final: compare points"
	$(EQ_POINTS_RUN) --label equivalence-final observe $(EQ_POINTS_GIVEN) --reference $(EQ_FINAL_DIR)/reference.v \
	  --netlist $(EQ_FINAL_DIR)/final_without_scan.v --ladder $(EQ_FINAL_DIR)/in/stages/ladder.txt \
	  --out-reference $(EQ_FINAL_DIR)/in/reference.v --out-netlist $(EQ_FINAL_DIR)/in/final.v \
	  --map $(EQ_FINAL_DIR)/points.tsv
	sed -e 's|@TOP@|$(CI_TOP)|' -e 's|@THREADS@|$(CI_THREADS)|' -e 's|@BUDGET@|$(EQ_FINAL_BUDGET_S)|' \
	  -e "s|@LIBS@|$(EQ_LIBS)|" \
	  $(EQ_TOOLS)/final.yaml > $(EQ_FINAL_DIR)/final.yaml
	@echo "equivalence-final: proof, scan_en held at 0, at most $(EQ_FINAL_BUDGET_S) s"
	@cd $$(cd $(EQ_FINAL_DIR) && pwd -P) && start=$$(date +%s) && \
	  { timeout $$(( $(EQ_FINAL_BUDGET_S) + 120 )) $(EQCHECK) --config final.yaml > run.log 2>&1; status=$$?; } ; \
	  tail -1 run.log; echo "equivalence-final: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  $(EQ_POINTS_RUN) --label equivalence-final verdict --map points.tsv --reference in/reference.v \
	  --report report.json --status $$status

# equivalence-final must fail every faulty input made from a build, each for its fault, and pass the
# build's final layout with spare cells added
#   make test-equivalence-final BUILD=DIR [SIGNOFF_DIR=DIR/signoff/parapet_rxa]
EQ_CASES := $(CI_REPO)/tests/cases
EQ_CASE_DIR := $(CONFIGURATION_BUILD)/equivalence_final_cases
EQ_CASE_RUN = $(MAKE) --no-print-directory -f $(CI_MK) equivalence-final-proof
EQ_CASE_BASE := flow/results/asap7/$(CI_TOP)/base

define eq_failing_case
	if $(EQ_CASE_RUN) EQ_FINAL_DIR=$(EQ_CASE_DIR)/$(1) $(2) > $(EQ_CASE_DIR)/$(1).log 2>&1; then \
	  echo "equivalence-final passed $(1), which holds a known fault"; exit 1; \
	fi
endef

define eq_case_reported
	grep -E '$(2)' $(EQ_CASE_DIR)/$(1).log || \
	  { echo "equivalence-final failed $(1) without reporting '$(2)'"; tail -30 $(EQ_CASE_DIR)/$(1).log; exit 1; }
endef

define eq_planted_case
	CASE_ODB=$(EQ_FINAL_ODB) CASE_OUT=$(EQ_CASE_DIR)/$(1).odb $(2) $(CI_LAYOUT_RUN) $(EQ_CASES)/$(3).tcl \
	  > $(EQ_CASE_DIR)/$(1).plant.log 2>&1 || { cat $(EQ_CASE_DIR)/$(1).plant.log; exit 1; }
	@grep '^case:' $(EQ_CASE_DIR)/$(1).plant.log
endef

.PHONY: test-equivalence-final test-equivalence-final-cases

test-equivalence-final:
	$(CI_FLOW) platform
	$(MAKE) --no-print-directory -f $(CI_MK) test-equivalence-final-cases

test-equivalence-final-cases:
	@test -f $(EQ_FINAL_ODB) || { echo "test-equivalence-final: no final database $(EQ_FINAL_ODB)"; exit 1; }
	rm -rf $(EQ_CASE_DIR)
	mkdir -p $(EQ_CASE_DIR)
	@echo "test-equivalence-final: a gate in the cone of u_bitmap.h4_missing[3]"
	$(call eq_planted_case,cone_bitmap,CASE_FLOP='u_bitmap.h4_missing[3]$$_DFF_P_',final_cone_gate)
	@$(call eq_failing_case,cone_bitmap,EQ_FINAL_ODB=$(EQ_CASE_DIR)/cone_bitmap.odb)
	@$(call eq_case_reported,cone_bitmap,^u_bitmap\.h4_missing\[3\] .* DIFFERS$$)
	@$(call eq_case_reported,cone_bitmap,^equivalence-final: FAIL)
	@echo "test-equivalence-final: a gate in the cone of u_admission.missing_digit[1][1]"
	$(call eq_planted_case,cone_digit,CASE_FLOP='u_admission.missing_digit[1][2]$$_DFF_P_',final_cone_gate)
	@$(call eq_failing_case,cone_digit,EQ_FINAL_ODB=$(EQ_CASE_DIR)/cone_digit.odb)
	@$(call eq_case_reported,cone_digit,^u_admission\.missing_digit\[1\]\[1\] .* DIFFERS$$)
	@$(call eq_case_reported,cone_digit,^equivalence-final: FAIL)
	@echo "test-equivalence-final: a budget of 5 s"
	@$(call eq_failing_case,budget,EQ_FINAL_BUDGET_S=5)
	@$(call eq_case_reported,budget,points proven: exit 2)
	@echo "test-equivalence-final: a build whose synthesis netlist this checkout does not give"
	mkdir -p $(EQ_CASE_DIR)/builds/other_synthesis/$(EQ_CASE_BASE)
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQ_SYNTH_RESULT) \
	  > $(EQ_CASE_DIR)/builds/other_synthesis/$(EQ_CASE_BASE)/1_2_yosys.v
	@$(call eq_failing_case,other_synthesis,BUILD=$(EQ_CASE_DIR)/builds/other_synthesis EQ_FINAL_ODB=$(EQ_FINAL_ODB))
	@$(call eq_case_reported,other_synthesis,synthesis of this checkout gives another netlist)
	@echo "test-equivalence-final: a build without a final layout"
	mkdir -p $(EQ_CASE_DIR)/builds/no_layout/$(EQ_CASE_BASE)
	cp $(EQ_SYNTH_RESULT) $(EQ_CASE_DIR)/builds/no_layout/$(EQ_CASE_BASE)/1_2_yosys.v
	@$(call eq_failing_case,no_layout,BUILD=$(EQ_CASE_DIR)/builds/no_layout \
	  EQ_FINAL_ODB=$(EQ_CASE_DIR)/builds/no_layout/$(EQ_CASE_BASE)/6_final.odb)
	@$(call eq_case_reported,no_layout,no final database)
	@echo "test-equivalence-final: spare cells, which must pass"
	$(call eq_planted_case,spares,CASE_FLOPS='u_bitmap.h4_missing[3]$$_DFF_P_$(eq_comma)u_admission.missing_digit[1][2]$$_DFF_P_',final_spares)
	$(EQ_CASE_RUN) EQ_FINAL_DIR=$(EQ_CASE_DIR)/spares EQ_FINAL_ODB=$(EQ_CASE_DIR)/spares.odb \
	  > $(EQ_CASE_DIR)/spares.log 2>&1 || { tail -30 $(EQ_CASE_DIR)/spares.log; exit 1; }
	@grep '^equivalence-final: PASS' $(EQ_CASE_DIR)/spares.log
	@echo "test-equivalence-final: every faulty input failed for its fault, and the spare cells passed"
