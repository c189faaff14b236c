# POST_DETAIL_ROUTE_TCL: hold repair on the routed layout's extracted wires
set hooks [file join [file dirname [file dirname [info script]]] flow]
source [file join $hooks slack.tcl]
source [file join $hooks modes.tcl]
if { ![info exists ::all_args] } {
  error "routed repair: the detailed router's options (all_args) are not set"
}

# the routed database before this repair, for comparison
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_repair.odb

# The routing stage sets no dont-use list, and without it the repair took the platform's barred hold
# cells (HB1xp67), which the scan chain trace does not follow.
set_dont_use $::env(DONT_USE_CELLS)

time_both_modes $::env(RESULTS_DIR)/5_1_grt.sdc $::env(SHIFT_SDC_FILE) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)
set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args -for_timing
report_stage_slack 5_2_route_before_repair

# Hold was repaired after global routing to the same margin, but routed wires came out shorter than the
# global route's estimate, and the fast corner lost up to 4 ps at some ends (run 021). The ends that now
# miss the margin are padded again on extracted wires, and only their nets are routed again. Setup is left
# as it is, so no setup margin is asked for and the router's options are the stage's own.
repair_routed_timing -rounds 2 -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) \
  -extract_args $extract_args -hold_args $::env(LAYOUT_REPAIR_ARGS) -route_args $::all_args \
  -skip_layers -skip_design

extract_parasitics {*}$extract_args -for_timing
report_stage_slack 5_2_route_after_repair
