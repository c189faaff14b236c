# gatesyn tools/eqcheck/stages.tcl SCRIPT: runs the synthesis script with its inner stages written to EQ_STAGES
rename synthesize synthesize_plain
proc synthesize { args } {
  synthesize_plain {*}$args -stages $::env(EQ_STAGES)
}

set script [lindex $argv 0]
set argv [lrange $argv 1 end]
source $script
