source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] modes.tcl]

# the repair after global routing takes the layout tool's own repair options too
if { [info commands ::repair_timing_stock] eq "" } {
  rename ::repair_timing_helper ::repair_timing_stock
  proc ::repair_timing_helper { args } {
    ::repair_timing_stock {*}$args {*}$::env(LAYOUT_REPAIR_ARGS)
  }
}

time_both_modes $::env(RESULTS_DIR)/4_cts.sdc $::env(SHIFT_SDC_FILE) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)

# The only gcell edges over capacity were on M6 within a micron of a macro's pin face, under a power
# strap, and all had free tracks that detailed routing used without a marker. M6 keeps 0.15 of its
# tracks back instead of the platform's 0.25. A cut by region can only take more away.
set_global_routing_layer_adjustment M6 0.15

# test_mode is a constant in both modes, so the timer gives its fanout no slew and repair passes it by,
# while sign-off measures the slew of every net (run 011: 379 ps on the net of the test_mode inverter).
# Repair runs once here with test_mode free in both modes, and the constraints are then read again.
foreach mode { func shift } {
  set_mode $mode
  unset_case_analysis [get_ports test_mode]
}
set_mode func
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
time_both_modes $::env(RESULTS_DIR)/4_cts.sdc $::env(SHIFT_SDC_FILE) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)
