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

.PHONY: eco eco-refusal eco-source eco-synth eco-picture test-eco-masks eco-cones test-eco-cones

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

# masks whose shapes the change altered, against the start
	$(PYTHON_EXE) $(REPO_DIR)/scripts/eco_masks.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $(TECH_LEF_7M) \
	  > $(ECO_REPORTS)/eco_masks.txt

	{ cat $(ECO_REPORTS)/eco_changes.txt; echo; cat $(ECO_REPORTS)/eco_masks.txt; echo; cat $(ECO_REPORTS)/eco_slack.txt; echo; \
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
	@test -n "$(ECO)" || { echo "eco: name the change list, as in ECO=eco/NAME.eco"; exit 1; }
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

# the spares that a change took, over the cells, with the touched nets, in the part of the core that
# ECO_PICTURE_AREA gives in microns (x0 y0 x1 y1; the whole die by default)
ECO_PICTURE = $(ECO_REPORTS)/$(ECO_VARIANT).png
ECO_PICTURE_AREA ?=
ECO_PICTURE_RESOLUTION ?= 0.1

eco-picture:
	@test -s $(ECO_REPORTS)/eco_changes.txt || { echo "eco: no change laid out in $(ECO_REPORTS)"; exit 1; }
	rm -f $(ECO_PICTURE)
	cells=$$(grep -o ' on spare_[0-9]*_[a-z0-9]*_[0-9]*' $(ECO_REPORTS)/eco_changes.txt | cut -d' ' -f3 | tr '\n' ' '); \
	nets=$$(sed -n 's/^nets touched ([0-9]*): //p' $(ECO_REPORTS)/eco_changes.txt); \
	PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$(ECO_PICTURE) PICTURE_RESOLUTION=$(ECO_PICTURE_RESOLUTION) PICTURE_MACRO_NAMES=1 \
	  PICTURE_HIGHLIGHT="$$cells" PICTURE_NETS="$$nets" QT_QPA_PLATFORM=offscreen \
	  $(if $(ECO_PICTURE_AREA),PICTURE_AREA='$(ECO_PICTURE_AREA)') \
	  PICTURE_LEFS='$(TECH_LEF_7M) $(CELL_LEFS) $(MACRO_LEFS)' \
	  openroad -gui -no_splash -exit $(FLOW_DIR)/picture.tcl > $(ECO_LOGS)/eco_picture.log 2>&1 || \
	  { tail -20 $(ECO_LOGS)/eco_picture.log; exit 1; }
	test -s $(ECO_PICTURE) || { tail -20 $(ECO_LOGS)/eco_picture.log; exit 1; }
	cp $(ECO_PICTURE) $(REPO_DIR)/doc/parapet_rxa_$(ECO_NAME).png

# the mask report must fail on a DEF without its nets and find nothing altered between a layout and itself
ECO_MASKS_TEST = $(BUILD_DIR)/eco_masks_test

test-eco-masks: $(RESULTS)/6_final.def
	mkdir -p $(ECO_MASKS_TEST)
	sed '/^NETS /,/^END NETS/d' $< > $(ECO_MASKS_TEST)/no_nets.def
	if $(PYTHON_EXE) $(REPO_DIR)/scripts/eco_masks.py $(ECO_MASKS_TEST)/no_nets.def $< $(TECH_LEF_7M) \
	  > $(ECO_MASKS_TEST)/no_nets.log 2>&1; then echo "eco_masks read a DEF without nets"; exit 1; fi
	grep -q 'no NETS section' $(ECO_MASKS_TEST)/no_nets.log
	$(PYTHON_EXE) $(REPO_DIR)/scripts/eco_masks.py $< $< $(TECH_LEF_7M) | grep -q '^masks altered: none$$'
	echo "eco_masks failed the DEF without nets and found nothing altered in the unchanged layout"

# the registers that the sign-off's rtl check leaves to random cycles, against the nets that a change
# touched (make -C flow eco-cones ECO=eco/NAME.eco CONES_POINTS=SIGNOFF_DIR/rtl/points.txt)
CONES_POINTS ?=
ECO_TOUCHED = $(shell sed -n 's/^nets touched ([0-9]*): //p' $(ECO_REPORTS)/eco_changes.txt 2> /dev/null)
ECO_CONES = CONES_ODB=$(ECO_RESULTS)/6_final.odb CONES_POINTS=$(CONES_POINTS) $(LAYOUT_RUN) $(FLOW_DIR)/eco_cones.tcl

eco-cones:
	@test -s "$(CONES_POINTS)" || { echo "eco-cones: no points list $(CONES_POINTS)"; exit 1; }
	@test -n "$(ECO_TOUCHED)" || { echo "eco-cones: no touched nets in $(ECO_REPORTS)/eco_changes.txt"; exit 1; }
	CONES_TOUCHED='$(ECO_TOUCHED)' $(ECO_CONES) 2>&1 | tee $(ECO_REPORTS)/eco_cones.txt | grep -E '^(pass|FAIL)'; \
	  grep -q '^pass' $(ECO_REPORTS)/eco_cones.txt

# the check must fail when a touched net lies in such a cone: here the data net of u_bitmap.h4_missing[1]
test-eco-cones:
	@test -s "$(CONES_POINTS)" || { echo "test-eco-cones: no points list $(CONES_POINTS)"; exit 1; }
	planted=$$(grep -A8 'u_bitmap.h4_missing\[1\]\$$_DFF' $(ECO_RESULTS)/6_final.v | grep -o '\.D([^)]*)' | head -1 | \
	  sed 's/^\.D(\(.*\))$$/\1/'); test -n "$$planted"; \
	CONES_TOUCHED="$(ECO_TOUCHED) $$planted" $(ECO_CONES) > $(ECO_REPORTS)/test_eco_cones.txt 2>&1; \
	  if grep -q '^pass' $(ECO_REPORTS)/test_eco_cones.txt; then echo "eco-cones passed a touched net in a cone"; exit 1; fi
	grep '^FAIL' $(ECO_REPORTS)/test_eco_cones.txt
