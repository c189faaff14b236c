# metal-only changes on the routed layout, carried by its spare cells; included by flow/Makefile
#
# make eco ECO=eco/NAME.eco lays the change list out as the flow variant eco_NAME, from the base variant's
# final database, which it only reads. make eco-refusal runs the stage on a list that it must refuse.

ECO ?=
eco_file = $(abspath $(if $(filter /%,$(1)),$(1),$(REPO_DIR)/$(1)))
eco_variant = eco_$(basename $(notdir $(1)))
ECO_FILE = $(call eco_file,$(ECO))
ECO_VARIANT = $(call eco_variant,$(ECO))
ECO_RESULTS = $(BUILD_DIR)/results/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_REPORTS = $(BUILD_DIR)/reports/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_LOGS = $(BUILD_DIR)/logs/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_OBJECTS = $(BUILD_DIR)/objects/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SLACK_RUN = TIMING_SLOW_LIBS='$(SLOW_LIBS)' ECO_POINTS=$(ECO_REPORTS)/eco_points.txt \
  $(LAYOUT_RUN) $(FLOW_DIR)/eco_slack.tcl

.PHONY: eco eco-refusal eco-source eco-synth

# The variant's folders are emptied first, so that nothing of an earlier run of the same list stands.
eco: $(PLATFORM_VIEW)/config.mk
	@test -n "$(ECO)" || { echo "eco: name the change list, as in ECO=eco/trial.eco"; exit 1; }
	@test -f $(ECO_FILE) || { echo "eco: no change list $(ECO_FILE)"; exit 1; }
	@test -f $(RESULTS)/6_final.odb || { echo "eco: no routed layout in $(RESULTS); make final first"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_OBJECTS)

# the change, routed
	ECO_FILE=$(ECO_FILE) ECO_START=$(RESULTS)/6_final.odb ECO_START_SDC=$(RESULTS)/6_1_fill.sdc \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

# final report and GDS, as the base flow makes them
	$(ECO_ORFS) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds
	$(PYTHON_EXE) $(FLOW_DIR)/gds_pins.py $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds $(GDS_LAYER_MAP_LYT)
	$(GDS_CHECK) $(ECO_RESULTS)/6_final.gds $(GDS_LAYER_MAP_LYT)

# slack of the touched nets and pins, before and after
	TIMING_ODB=$(RESULTS)/6_final.odb TIMING_SDC=$(RESULTS)/6_final.sdc TIMING_SPEF=$(RESULTS)/6_final.spef \
	  ECO_SLACK=$(ECO_REPORTS)/eco_slack_before.txt $(ECO_SLACK_RUN) > $(ECO_LOGS)/6_eco_slack_before.log 2>&1 || \
	  { tail -20 $(ECO_LOGS)/6_eco_slack_before.log; exit 1; }
	TIMING_ODB=$(ECO_RESULTS)/6_final.odb TIMING_SDC=$(ECO_RESULTS)/6_final.sdc TIMING_SPEF=$(ECO_RESULTS)/6_final.spef \
	  ECO_SLACK_BEFORE=$(ECO_REPORTS)/eco_slack_before.txt ECO_SLACK=$(ECO_REPORTS)/eco_slack.txt \
	  $(ECO_SLACK_RUN) > $(ECO_LOGS)/6_eco_slack.log 2>&1 || { tail -20 $(ECO_LOGS)/6_eco_slack.log; exit 1; }

	{ cat $(ECO_REPORTS)/eco_changes.txt; echo; cat $(ECO_REPORTS)/eco_slack.txt; echo; \
	  sed 's/^/before: /' $(REPORTS)/6_final_slack.txt; sed 's/^/after:  /' $(ECO_REPORTS)/6_final_slack.txt; } \
	  > $(ECO_REPORTS)/eco_summary.txt
	cat $(ECO_REPORTS)/eco_summary.txt

# the stage must refuse this list, with its message, and leave no layout behind
ECO_REFUSED ?= eco/refused.eco
ECO_REFUSAL_LOG = $(BUILD_DIR)/eco_refusal.log
ECO_REFUSED_RESULTS = $(BUILD_DIR)/results/asap7/$(DESIGN_NAME)/$(call eco_variant,$(ECO_REFUSED))

eco-refusal:
	status=0; $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile eco ECO=$(ECO_REFUSED) \
	  > $(ECO_REFUSAL_LOG) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "eco-refusal: the stage carried $(ECO_REFUSED), which it must refuse"; exit 1; \
	fi; \
	grep '^eco: refused' $(ECO_REFUSAL_LOG) || \
	  { tail -20 $(ECO_REFUSAL_LOG); echo "eco-refusal: the stage failed without refusing"; exit 1; }; \
	if ls $(ECO_REFUSED_RESULTS)/*.odb > /dev/null 2>&1; then \
	  echo "eco-refusal: the refused change left a layout in $(ECO_REFUSED_RESULTS)"; exit 1; \
	fi; \
	echo "eco-refusal: the stage refused $(ECO_REFUSED), as it must"

# A change of function comes with eco/NAME.patch, a patch of the RTL and testbench that is applied to a copy
# in build/eco/NAME, so that rtl/ and tb/ keep the design whose layout the change starts from. The copy has
# its own design.json for the sign-off command, and its own synthesis for the equivalence check.
eco_name = $(basename $(notdir $(1)))
ECO_NAME = $(call eco_name,$(ECO))
ECO_PATCH = $(REPO_DIR)/eco/$(ECO_NAME).patch
ECO_COPY = $(REPO_DIR)/build/eco/$(ECO_NAME)
ECO_SOURCES := rtl tb design.json

eco-source:
	@test -n "$(ECO)" || { echo "eco: name the change list, as in ECO=eco/drop_disable.eco"; exit 1; }
	@test -f $(ECO_PATCH) || { echo "eco: no patch $(ECO_PATCH)"; exit 1; }
	rm -rf $(ECO_COPY)/src $(ECO_COPY)/design.json
	mkdir -p $(ECO_COPY)/src
	cd $(REPO_DIR) && cp -r $(ECO_SOURCES) $(ECO_COPY)/src/
	patch -d $(ECO_COPY)/src -p1 -F0 --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(REPO_DIR) && $(PYTHON_EXE) $(FLOW_DIR)/eco_design.py $(ECO_COPY)/src/design.json \
	  $(patsubst $(REPO_DIR)/%,%,$(ECO_COPY)/src) > $(ECO_COPY)/design.json

# synthesis of the changed RTL, in a build folder of its own
eco-synth: eco-source
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile synth BUILD_DIR=$(ECO_COPY)/flow \
	  RTL_FILES="$$(ls $(ECO_COPY)/src/rtl/*.sv | sort | tr '\n' ' ')"
