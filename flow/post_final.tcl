source [file join [file dirname $::env(POST_FINAL_REPORT_TCL)] slack.tcl]
source [file join [file dirname $::env(POST_FINAL_REPORT_TCL)] modes.tcl]

# the extracted wires are read again once both modes and all their corners stand
time_both_modes $::env(RESULTS_DIR)/6_1_fill.sdc $::env(SHIFT_SDC_FILE) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)
read_spef $::env(RESULTS_DIR)/6_final.spef
report_clock_skew
report_clock_skew -hold
report_stage_slack 6_final
