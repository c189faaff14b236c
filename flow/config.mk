export DESIGN_NAME = parapet_rxa
export DESIGN_NICKNAME = parapet_rxa
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# seven-metal view, derived by flow/platform.sh
export PLATFORM_DIR = $(REPO_DIR)/build/platform/asap7_7m
export ASAP7_USE_VT = RVT LVT SLVT

# synthesis runs ahead of the flow, which takes its netlist as it is
export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/flow/synth/parapet_rxa.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(REPO_DIR)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(REPO_DIR)/constraints/shift.sdc

# memory macros
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners: setup at the slow one, hold at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# repair keeps a fifth of the slew and capacitance limits in hand, because sign-off's extraction read
# rebuffered nets up to 20% slower than the router's estimate (0.382 against 0.320 ns at SS)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# floorplan: outline sized from the netlist, scan flops swapped in
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export FLOORPLAN_UTILIZATION = 0.50
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_MARGIN = 1.08
# die in um, fixed at RTL freeze (run 008); the core lies FLOORPLAN_MARGIN inside it
export FROZEN_DIE_SIZE = 183.924 122.850
export HOLD_BUFFERS_PER_MACRO_INPUT = 5
# ps by which the macros' clock leads the registers' mean arrival (post_cts.tcl)
export MACRO_CLOCK_LEAD = 25
# ps by which the clock gates of registers that capture input ports lead it (post_cts.tcl)
export PORT_CAPTURE_LEAD = 20
# um from the core_clk pin beyond which the tree's first cell gets a buffer beside the pin (post_cts.tcl)
export CLOCK_ROOT_DISTANCE = 10

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_CHANNEL = 12
export MEMORY_COLUMN_X = 25
export HEAP_COLUMN_X = 100
# um from the heap's macros to the north edge of the core
export HEAP_NORTH_PASSAGE = 0

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PDN_M6_PITCH = 5.76
export PDN_M6_OFFSET = 0.513

# spare cells for metal-only changes
export POST_PDN_TCL = $(FLOW_DIR)/spares.tcl
include $(FLOW_DIR)/spares.mk

# pins and scan chains
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
# chain that the ts_clk flops and the lockup latch head
export SCAN_TS_CHAIN = 0
export SCAN_ASYNC_INPUTS = core_rst_n ts_rst_n

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Clock tree, skew bounded by the layout tool's own option, then timing repair in func and shift. The
# tree's nets get no non-default rule, so that the DEF also reads with the kit's nine-metal LEF, whose
# rules name M8 and M9 too.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none $(LAYOUT_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# Hold is repaired once more on the routed layout's extracted wires, to the same margin, because the
# routing stage does not see HOLD_SLACK_MARGIN.
export ROUTED_HOLD_SLACK_MARGIN = $(HOLD_SLACK_MARGIN)

# Filler cells go in after detailed routing, so decaps, whose metal could crowd the wires, are left out.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# final report, timed on the extracted wires of each corner
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/post_final.tcl
