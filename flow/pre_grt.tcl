source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] modes.tcl]
time_both_modes $::env(RESULTS_DIR)/4_cts.sdc $::env(SHIFT_SDC_FILE) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)

# The only gcell edges over capacity were on M6 within a micron of a macro's pin face, under a power
# strap, and all had free tracks that detailed routing used without a marker. M6 keeps 0.15 of its
# tracks back instead of the platform's 0.25. A cut by region can only take more away.
set_global_routing_layer_adjustment M6 0.15
