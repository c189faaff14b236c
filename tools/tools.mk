# commands of the synthesis and layout tools; included by flow/Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# the layout flow runs its steps in the layout tool, from the synthesized netlist
export OPENROAD_EXE := $(LAYPNR)
export PNR_TOOL := laypnr

# synthesis
SYNTH_EFFORT ?= high

INPUTS.synth = $(RTL_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl

$(SYNTH_NETLIST): $(call stamp,synth) | $(PLATFORM_VIEW)/config.mk
	mkdir -p $(dir $@) $(SYNTH_REPORTS)
	env SYNTH_THREADS=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' SYNTH_LIBS='$(SYNTH_LIBS)' \
	  TECH_LEF=$(TECH_LEF_7M) SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_WIRE_RC=$(PLATFORM_VIEW)/setRC.tcl \
	  DESIGN_NAME=$(DESIGN_NAME) RTL_FILES='$(RTL_FILES)' SDC_FILE=$(SDC_FILE) \
	  SIGNOFF_SDC_HELPER=$(SIGNOFF_SDC_HELPER) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_REPORTS) \
	  $(GATESYN) $(TOOLS_DIR)/synth.tcl 2>&1 | tee $(SYNTH_REPORTS)/synth.log; exit $${PIPESTATUS[0]}

# a layout script that reads a stage's database, which only the layout tool reads
LAYOUT_RUN = $(LAYPNR) -no_splash -exit

# the layout tool's tree builder spends skew on timing unless -max_skew bounds it, its reserve for routing included
export LAYOUT_CTS_ARGS := -max_skew 40

# the layout tool's timing repair pads ends that already meet the hold margin unless told not to
export LAYOUT_REPAIR_ARGS := -hold_missed_only

# hold repair on the routed layout's extracted wires, at the end of detailed routing
export POST_DETAIL_ROUTE_TCL := $(TOOLS_DIR)/routed_repair.tcl
