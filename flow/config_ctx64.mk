# Layout settings of the derivative parapet_rxa_ctx64, on top of the base's: the message context in two
# fakeram_256x64 halves instead of one fakeram_256x128. Outline, pins, the M7 straps and every setting
# not given below are the base's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/ctx64/flow/synth/parapet_rxa.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

MACRO_NAMES = fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64

# The two halves stack in the memory column, pins east (flow/macros.tcl); the plan, section "Floorplan of
# the derivative", derives the passages. The lower half is the placer's.
export CONTEXT_LOWER_HALF = *u_placer_half*
export CONTEXT_SOUTH_PASSAGE = 12
export CONTEXT_HALF_PASSAGE = 12

# M6 straps twice as dense as the base's: the halves' current stands at mid-height, and the straps spread
# it sideways to the M7 straps beside the memory column
export PDN_M6_PITCH = 2.88
# at the base's offset one new strap meets the lower half's halo edge, where the grid builder drops four
# of its via stacks down to M5
export PDN_M6_OFFSET = 0.873
# every other strap stops at x 95 um, short of the heap's macros (pdn_trim.tcl, then the spare cells)
export PDN_M6_TRIM_X = 95
export POST_PDN_TCL = $(FLOW_DIR)/pdn_trim.tcl

# The request generator sits by the upper half here, and its rtx_data bus runs east to the north pins over
# the heap's macros. A passage of 3.24 um above them, eight rows below their place in the base, takes the
# bus off the gcells beside their corners.
export HEAP_NORTH_PASSAGE = 3.24
# the received banks' M5 straps half a pitch further from their pin face (pdn.tcl)
export PDN_BANK_M5_OFFSET = 1.38

# Hold is padded to 14 ps on the routed layout instead of the base's 10 ps. The ends that run 029's layout
# left shortest at SS (18.5 ps) were those nearest the margin at FF, and 10 ps at FF left them under the
# 23.4 ps of release 2.1's derivative.
export ROUTED_HOLD_SLACK_MARGIN = 14
