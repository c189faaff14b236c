source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] slack.tcl]
report_clock_skew
report_clock_skew -hold
report_stage_slack 5_1_grt
