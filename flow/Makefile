SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR := $(REPO_DIR)/build/flow
PLATFORM_VIEW := $(REPO_DIR)/build/platform/asap7_7m
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
DESIGN_NAME := parapet_rxa

RTL_FILES ?= $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
SDC_FILE := $(REPO_DIR)/constraints/func.sdc
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl

# cells: DFFHQx4 and DFFLQx4 have no scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
MACRO_NAMES := fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64
LIB_DIR := $(PLATFORM_VIEW)/lib/NLDM
SLOW_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
TECH_LEF_7M := $(PLATFORM_VIEW)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_VIEW)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_VIEW)/lef/$(macro).lef)

# synthesis
SYNTH_REPORTS := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_REPORTS)/parapet_rxa.v
SYNTH_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
SYNTH_LEFS = $(CELL_LEFS) $(MACRO_LEFS)

include $(REPO_DIR)/tools/tools.mk

# layout flow
RESULTS := $(BUILD_DIR)/results/asap7/$(DESIGN_NAME)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
KEEP_SYNTH = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place
PICTURE := $(REPO_DIR)/build/parapet_rxa_placed.png

.PHONY: platform synth floorplan place defs picture timing check-floorplan test-check-floorplan clean-layout

platform: $(PLATFORM_VIEW)/config.mk

$(PLATFORM_VIEW)/config.mk: $(FLOW_DIR)/platform.sh $(FLOW_DIR)/check_platform.sh
	$(FLOW_DIR)/platform.sh $(PLATFORM_VIEW)

synth: $(SYNTH_NETLIST)

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(SDC_FILE) $(FLOW_DIR)/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan: $(RESULTS)/1_synth.odb
	$(ORFS) $(KEEP_SYNTH) floorplan

place: $(RESULTS)/1_synth.odb
	$(ORFS) $(KEEP_SYNTH) place
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile defs picture timing

# a DEF beside each stage's database
defs: $(foreach stage,$(STAGES),$(RESULTS)/$(stage).def)

$(RESULTS)/%.def: $(RESULTS)/%.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(LAYOUT_RUN) $(FLOW_DIR)/write_def.tcl > $(@:.def=.def.log) 2>&1

picture: $(PICTURE)

$(PICTURE): $(RESULTS)/3_place.def $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TECH_LEF_7M) $(CELL_LEFS) $(MACRO_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# setup at the slow corner on the placed database
timing: $(RESULTS)/3_place.odb
	TIMING_ODB=$< TIMING_SDC=$(RESULTS)/3_place.sdc TIMING_LIBS='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' \
	  TIMING_RC=$(PLATFORM_VIEW)/setRC.tcl $(LAYOUT_RUN) $(FLOW_DIR)/timing.tcl 2>&1 | tee $(BUILD_DIR)/placed_timing.txt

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

clean-layout:
	$(ORFS) clean_floorplan clean_place
