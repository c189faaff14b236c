SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/configuration.mk
BUILD_DIR := $(CONFIGURATION_BUILD)/flow
PLATFORM_VIEW := $(REPO_DIR)/build/platform/asap7_7m
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON_EXE ?= python3
DESIGN_NAME := parapet_rxa

RTL_FILES ?= $(sort $(addprefix $(REPO_DIR)/,$(CONFIGURATION_RTL)))
SDC_FILE := $(REPO_DIR)/constraints/func.sdc
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl

# cells: DFFHQx4 and DFFLQx4 have no scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
MACRO_NAMES := $(CONFIGURATION_MACROS)
LIB_DIR := $(PLATFORM_VIEW)/lib/NLDM
SLOW_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
# the kit links its newer FF tables under the older name as well
FAST_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*)))
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
SLOW_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
FAST_LIBS = $(FAST_CELL_LIBS) $(MACRO_LIBS)
TECH_LEF_7M := $(PLATFORM_VIEW)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_VIEW)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_VIEW)/lef/$(macro).lef)

# synthesis
SYNTH_REPORTS := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_REPORTS)/parapet_rxa.v
SYNTH_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
SYNTH_LEFS = $(CELL_LEFS) $(MACRO_LEFS)

# A stage follows the content of its inputs, not their dates. Its stamp holds their checksums and is
# rewritten only when these change, so that a new checkout or a save without a change redoes nothing.
STAMPS := $(BUILD_DIR)/stamps
stamp = $(STAMPS)/$(1).sha256

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(STAMPS)
	@test -n "$(strip $(INPUTS.$*))" || { echo "stamp: no inputs listed for $*"; exit 1; }
	@cd $(REPO_DIR) && sha256sum $(sort $(patsubst $(REPO_DIR)/%,%,$(INPUTS.$*))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

include $(REPO_DIR)/tools/tools.mk

# layout flow
RESULTS := $(BUILD_DIR)/results/asap7/$(DESIGN_NAME)/base
REPORTS := $(BUILD_DIR)/reports/asap7/$(DESIGN_NAME)/base
LOGS := $(BUILD_DIR)/logs/asap7/$(DESIGN_NAME)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIGURATION_FLOW) \
  WORK_HOME=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
KEEP_SYNTH = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place
PICTURE := $(CONFIGURATION_BUILD)/parapet_rxa_placed.png
ROUTED_PICTURE := $(CONFIGURATION_BUILD)/parapet_rxa_routed.png
SHIFT_SDC_FILE := $(REPO_DIR)/constraints/shift.sdc
STAGE_INPUTS = $(CONFIGURATION_FLOW_FILES) $(SDC_FILE) $(SHIFT_SDC_FILE)
PLACE_HOOKS := $(addprefix $(FLOW_DIR)/,floorplan.tcl scan_swap.tcl macros.tcl pdn.tcl pdn_trim.tcl spares.tcl spares.mk pins.tcl \
  pin_positions.txt scan_stitch.tcl port_buffers.tcl)
CTS_HOOKS := $(addprefix $(FLOW_DIR)/,pre_cts.tcl post_cts.tcl slack.tcl modes.tcl)
GRT_HOOKS := $(addprefix $(FLOW_DIR)/,pre_grt.tcl post_grt.tcl slack.tcl modes.tcl)
FINAL_HOOKS := $(addprefix $(FLOW_DIR)/,post_final.tcl slack.tcl modes.tcl)
ROUTE_HOOKS := $(addprefix $(FLOW_DIR)/,slack.tcl modes.tcl) $(REPO_DIR)/tools/routed_repair.tcl

# Each stage is redone when the content of its inputs changes. KEEP=STAGE passes make -o for the files of that stage and
# all before it, so that a run restarts after it, for example after an edit of config.mk that only
# concerns later stages.
KEPT.synth := synth
KEPT.place := $(KEPT.synth) place
KEPT.cts := $(KEPT.place) cts
KEPT.grt := $(KEPT.cts) grt
KEPT.route := $(KEPT.grt) route
KEPT.fill := $(KEPT.route) fill
FILES.synth = $(SYNTH_NETLIST) $(RESULTS)/1_synth.odb
FILES.place = $(RESULTS)/3_place.odb
FILES.cts = $(RESULTS)/4_cts.odb
FILES.grt = $(RESULTS)/5_1_grt.odb
FILES.route = $(RESULTS)/5_2_route.odb
FILES.fill = $(RESULTS)/5_route.odb
KEEP ?=
KEEP_FLAGS = $(foreach stage,$(KEPT.$(KEEP)),$(foreach file,$(FILES.$(stage)),-o $(file)))
STAGE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile $(KEEP_FLAGS)

.PHONY: platform synth floorplan place defs picture readme-picture timing cts grt route final clean-layout \
  placed-picture spares-picture spare-distances check-floorplan test-check-floorplan test-check-gds-layers test-spares heap-paths reqgen-paths \
  path-classes

platform: $(PLATFORM_VIEW)/config.mk

INPUTS.platform = $(FLOW_DIR)/platform.sh $(FLOW_DIR)/check_platform.sh

# both configurations share the view, and its stamp stands with the base's stamps
PLATFORM_STAMP := $(REPO_DIR)/build/flow/stamps/platform.sha256

$(PLATFORM_STAMP): FORCE
	@mkdir -p $(dir $@)
	@cd $(REPO_DIR) && sha256sum $(sort $(patsubst $(REPO_DIR)/%,%,$(INPUTS.platform))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PLATFORM_VIEW)/config.mk: $(PLATFORM_STAMP)
	$(FLOW_DIR)/platform.sh $(PLATFORM_VIEW)

synth: $(SYNTH_NETLIST)

INPUTS.stage = $(STAGE_INPUTS)
INPUTS.place = $(PLACE_HOOKS) $(STAGE_INPUTS)
INPUTS.cts = $(CTS_HOOKS) $(STAGE_INPUTS)
INPUTS.grt = $(GRT_HOOKS) $(STAGE_INPUTS)
INPUTS.final = $(FINAL_HOOKS) $(STAGE_INPUTS)
INPUTS.route = $(ROUTE_HOOKS) $(STAGE_INPUTS)
INPUTS.picture = $(FLOW_DIR)/picture.tcl
INPUTS.routed_timing = $(addprefix $(FLOW_DIR)/,routed_timing.tcl slack.tcl modes.tcl)
INPUTS.gds = $(FLOW_DIR)/gds_pins.py $(FLOW_DIR)/check_gds_layers.py

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(call stamp,stage)
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan: $(RESULTS)/1_synth.odb
	$(ORFS) $(KEEP_SYNTH) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/1_synth.odb $(call stamp,place)
	$(ORFS) do-floorplan do-place

place:
	$(STAGE_MAKE) $(RESULTS)/3_place.odb defs picture timing

# a DEF beside each stage's database
defs: $(foreach stage,$(STAGES),$(RESULTS)/$(stage).def)

$(RESULTS)/%.def: $(RESULTS)/%.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(LAYOUT_RUN) $(FLOW_DIR)/write_def.tcl > $(@:.def=.def.log) 2>&1

picture: $(PICTURE)

PICTURE_RUN = QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TECH_LEF_7M) $(CELL_LEFS) $(MACRO_LEFS)' \
  openroad -no_splash -exit $(FLOW_DIR)/picture.tcl

$(PICTURE): $(RESULTS)/3_place.def $(call stamp,picture)
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) > $(BUILD_DIR)/picture.log 2>&1

# setup at the slow corner on the placed database
timing: $(RESULTS)/3_place.odb
	TIMING_ODB=$< TIMING_SDC=$(RESULTS)/3_place.sdc TIMING_LIBS='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' \
	  TIMING_RC=$(PLATFORM_VIEW)/setRC.tcl $(LAYOUT_RUN) $(FLOW_DIR)/timing.tcl 2>&1 | tee $(BUILD_DIR)/placed_timing.txt

# clock tree, with timing repair behind it
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call stamp,cts)
	$(ORFS) do-cts

cts:
	$(STAGE_MAKE) $(RESULTS)/4_cts.def

# global routing, judged on its own before detailed routing starts
# a route without congestion writes no report, so an old one would stand
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call stamp,grt)
	rm -f $(REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt

grt:
	$(STAGE_MAKE) $(RESULTS)/5_1_grt.def

# the small picture of the final layout that the README shows, committed as doc/CONFIGURATION_final.png
readme-picture: $(RESULTS)/6_final.def $(call stamp,picture)
	PICTURE_DEF=$< PICTURE_PNG=$(REPO_DIR)/doc/$(CONFIGURATION)_final.png PICTURE_RESOLUTION=0.25 $(PICTURE_RUN) \
	  > $(BUILD_DIR)/readme_picture.log 2>&1

# the placed layout with its macros named and its pins marked, committed as doc/CONFIGURATION_placed.png
# labels are drawn only by the GUI, which reports a failed write as a warning, so the file is checked
PLACED_PICTURE := $(BUILD_DIR)/placed_named.png

placed-picture: $(RESULTS)/3_place.def $(call stamp,picture)
	rm -f $(PLACED_PICTURE)
	PICTURE_DEF=$< PICTURE_PNG=$(PLACED_PICTURE) PICTURE_RESOLUTION=0.08 PICTURE_MACRO_NAMES=1 QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS='$(TECH_LEF_7M) $(CELL_LEFS) $(MACRO_LEFS)' openroad -gui -no_splash -exit $(FLOW_DIR)/picture.tcl \
	  > $(BUILD_DIR)/placed_picture.log 2>&1 || { tail -20 $(BUILD_DIR)/placed_picture.log; exit 1; }
	test -s $(PLACED_PICTURE) || { tail -20 $(BUILD_DIR)/placed_picture.log; exit 1; }
	cp $(PLACED_PICTURE) $(REPO_DIR)/doc/$(CONFIGURATION)_placed.png

# the final layout with its spare cells highlighted and its macros named, committed as doc/parapet_rxa_spares.png
SPARES_PICTURE := $(BUILD_DIR)/spares_named.png

# the nearest and second nearest spare cluster from the points of the final layout's rows
spare-distances: $(RESULTS)/6_final.def
	python3 -B $(REPO_DIR)/scripts/spare_second.py $<

spares-picture: $(RESULTS)/6_final.def $(call stamp,picture)
	rm -f $(SPARES_PICTURE)
	PICTURE_DEF=$< PICTURE_PNG=$(SPARES_PICTURE) PICTURE_RESOLUTION=0.1 PICTURE_MACRO_NAMES=1 PICTURE_HIGHLIGHT='spare_*' \
	  QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TECH_LEF_7M) $(CELL_LEFS) $(MACRO_LEFS)' \
	  openroad -gui -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/spares_picture.log 2>&1 || \
	  { tail -20 $(BUILD_DIR)/spares_picture.log; exit 1; }
	test -s $(SPARES_PICTURE) || { tail -20 $(BUILD_DIR)/spares_picture.log; exit 1; }
	cp $(SPARES_PICTURE) $(REPO_DIR)/doc/parapet_rxa_spares.png

# detailed routing, its timing from extracted wires, and a picture
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb $(call stamp,route)
	$(ORFS) do-5_2_route

ROUTED_TIMING = $(REPORTS)/5_2_route_slack.txt

$(ROUTED_TIMING): $(RESULTS)/5_2_route.odb $(call stamp,routed_timing)
	TIMING_ODB=$< TIMING_SDC=$(RESULTS)/5_1_grt.sdc TIMING_STAGE=5_2_route REPORTS_DIR=$(REPORTS) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) \
	  TIMING_SLOW_LIBS='$(SLOW_LIBS)' TIMING_FAST_LIBS='$(FAST_LIBS)' RCX_RULES=$(PLATFORM_VIEW)/rcx_patterns.rules \
	  $(LAYOUT_RUN) $(FLOW_DIR)/routed_timing.tcl > $(LOGS)/5_2_route_timing.log 2>&1

$(ROUTED_PICTURE): $(RESULTS)/5_2_route.def $(call stamp,picture)
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE_RUN) > $(BUILD_DIR)/routed_picture.log 2>&1

route:
	$(STAGE_MAKE) $(RESULTS)/5_2_route.def $(ROUTED_TIMING) $(ROUTED_PICTURE)

# filler cells, the final report with extracted timing, and the GDS with its pin shapes on drawn metal
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb $(call stamp,stage)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(call stamp,final)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# the final report writes the DEF itself, without the routing obstructions
$(RESULTS)/6_final.def: $(RESULTS)/6_final.odb ;

GDS_LAYER_MAP_LYT := $(PLATFORM_VIEW)/KLayout/asap7.lyt
GDS_CHECK = $(PYTHON_EXE) $(FLOW_DIR)/check_gds_layers.py

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(call stamp,gds)
	$(ORFS) do-gds
	$(PYTHON_EXE) $(FLOW_DIR)/gds_pins.py $(RESULTS)/6_1_merged.gds $@ $(GDS_LAYER_MAP_LYT)
	$(GDS_CHECK) $@ $(GDS_LAYER_MAP_LYT)

final:
	$(STAGE_MAKE) $(RESULTS)/5_2_route.def $(ROUTED_TIMING) $(ROUTED_PICTURE) \
	  $(RESULTS)/5_route.def $(RESULTS)/6_final.def $(RESULTS)/6_final.gds

# the heap's worst setup paths at SS on the final layout's extracted wires
HEAP_PATHS := $(BUILD_DIR)/heap_paths.txt

heap-paths: $(RESULTS)/6_final.odb $(FLOW_DIR)/heap_paths.tcl
	TIMING_ODB=$< TIMING_SDC=$(RESULTS)/6_final.sdc TIMING_SPEF=$(RESULTS)/6_final.spef \
	  TIMING_SLOW_LIBS='$(SLOW_LIBS)' $(LAYOUT_RUN) $(FLOW_DIR)/heap_paths.tcl > $(HEAP_PATHS) 2>&1 || \
	  { tail -20 $(HEAP_PATHS); exit 1; }
	grep -E '^heap paths|slack \(' $(HEAP_PATHS)

# the credit loop's and the check's worst setup paths at SS on the final layout's extracted wires
REQGEN_PATHS := $(BUILD_DIR)/reqgen_paths.txt

reqgen-paths: $(RESULTS)/6_final.odb $(FLOW_DIR)/reqgen_paths.tcl
	TIMING_ODB=$< TIMING_SDC=$(RESULTS)/6_final.sdc TIMING_SPEF=$(RESULTS)/6_final.spef \
	  TIMING_SLOW_LIBS='$(SLOW_LIBS)' $(LAYOUT_RUN) $(FLOW_DIR)/reqgen_paths.tcl > $(REQGEN_PATHS) 2>&1 || \
	  { tail -20 $(REQGEN_PATHS); exit 1; }
	grep -E '^request generator paths|slack \(|^Startpoint|^Endpoint' $(REQGEN_PATHS)

# worst setup slack at SS by class of path: on the placed database, or with PATH_CLASSES_STAGE=final on the
# final layout's extracted wires
PATH_CLASSES_STAGE ?= place
PATH_CLASSES := $(BUILD_DIR)/path_classes_$(PATH_CLASSES_STAGE).txt
PATH_CLASSES_ODB.place := $(RESULTS)/3_place.odb
PATH_CLASSES_SDC.place := $(RESULTS)/3_place.sdc
PATH_CLASSES_ODB.final := $(RESULTS)/6_final.odb
PATH_CLASSES_SDC.final := $(RESULTS)/6_final.sdc
PATH_CLASSES_SPEF.final := $(RESULTS)/6_final.spef

path-classes: $(PATH_CLASSES_ODB.$(PATH_CLASSES_STAGE)) $(FLOW_DIR)/path_classes.tcl
	TIMING_ODB=$< TIMING_SDC=$(PATH_CLASSES_SDC.$(PATH_CLASSES_STAGE)) TIMING_SPEF=$(PATH_CLASSES_SPEF.$(PATH_CLASSES_STAGE)) \
	  TIMING_RC=$(PLATFORM_VIEW)/setRC.tcl TIMING_SLOW_LIBS='$(SLOW_LIBS)' $(LAYOUT_RUN) $(FLOW_DIR)/path_classes.tcl \
	  > $(PATH_CLASSES) 2>&1 || { tail -20 $(PATH_CLASSES); exit 1; }
	sed -n '/^class /,$$p' $(PATH_CLASSES)

# floorplan and scan targets on the placed layout
FLOORPLAN_CHECK = openroad -no_splash -exit $(FLOW_DIR)/check_floorplan.tcl
CHECK_ENV = CHECK_LEFS='$(TECH_LEF_7M) $(CELL_LEFS) $(MACRO_LEFS)' CHECK_CONFIG=$(FLOW_DIR)/config.mk

check-floorplan: $(RESULTS)/3_place.def
	$(CHECK_ENV) CHECK_DEF=$< $(FLOORPLAN_CHECK)

# the check must fail on a layout with known faults
test-check-floorplan: $(PLATFORM_VIEW)/config.mk
	if $(CHECK_ENV) CHECK_DEF=$(REPO_DIR)/tests/cases/floorplan_bad.def $(FLOORPLAN_CHECK); then \
	  echo "floorplan check passed a layout with known faults"; exit 1; \
	else \
	  echo "floorplan check failed the bad layout, as it must"; \
	fi

# the GDS layer check must fail on a layout with shapes above M7, and pass the same layout without them
GDS_TESTS := $(BUILD_DIR)/tests
GDS_CASE := $(REPO_DIR)/tests/cases/gds_layers_bad.py

test-check-gds-layers: $(PLATFORM_VIEW)/config.mk
	mkdir -p $(GDS_TESTS)
	$(PYTHON_EXE) $(GDS_CASE) $(GDS_TESTS)/gds_layers_bad.gds
	$(PYTHON_EXE) $(GDS_CASE) $(GDS_TESTS)/gds_layers_clean.gds --clean
	$(GDS_CHECK) $(GDS_TESTS)/gds_layers_clean.gds $(GDS_LAYER_MAP_LYT)
	status=0; $(GDS_CHECK) $(GDS_TESTS)/gds_layers_bad.gds $(GDS_LAYER_MAP_LYT) || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "GDS layer check gave $$status on a layout with shapes above M7, not 1"; exit 1; \
	fi; \
	echo "GDS layer check failed the bad layout, as it must"

# The spare stage must refuse clusters that leave a point of the rows beyond the reach: on the floorplan it
# passes with the flow's settings and fails on a grid of twice the pitch.
include $(FLOW_DIR)/spares.mk
SPARES_RUN = SPARES_ODB=$(RESULTS)/2_3_floorplan_tapcell.odb SPARES_TCL=$(FLOW_DIR)/spares.tcl \
  $(LAYOUT_RUN) $(FLOW_DIR)/spares_trial.tcl

test-spares: $(RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/spares_trial.tcl
	mkdir -p $(GDS_TESTS)
	$(SPARES_RUN) > $(GDS_TESTS)/spares.log 2>&1 || { tail -5 $(GDS_TESTS)/spares.log; exit 1; }
	grep '^spares:' $(GDS_TESTS)/spares.log
	if SPARE_PITCH=$$(( 2 * $(SPARE_PITCH) )) $(SPARES_RUN) > $(GDS_TESTS)/spares_wide.log 2>&1; then \
	  echo "spare stage passed a grid of twice the pitch"; exit 1; \
	fi
	grep -E '^spares:|beyond the reach' $(GDS_TESTS)/spares_wide.log
	echo "spare stage failed the wide grid, as it must"

include $(FLOW_DIR)/eco.mk

clean-layout:
	$(ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish
