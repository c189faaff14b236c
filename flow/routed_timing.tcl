# setup at the slow corner and hold at both, from wires extracted out of a routed database
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] modes.tcl]

define_corners slow fast
foreach corner { slow fast } {
  foreach lib $::env(TIMING_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TIMING_ODB)
time_both_modes $::env(TIMING_SDC) $::env(SHIFT_SDC_FILE) $::env(TIMING_SLOW_LIBS) $::env(TIMING_FAST_LIBS)

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -scenes slow -fields { slew cap fanout }
report_checks -path_delay min -scenes fast -fields { slew cap fanout }
report_stage_slack $::env(TIMING_STAGE)
