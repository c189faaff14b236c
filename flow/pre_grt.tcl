source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] modes.tcl]
time_both_modes $::env(RESULTS_DIR)/4_cts.sdc $::env(SHIFT_SDC_FILE) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)
