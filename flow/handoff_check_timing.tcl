set failures 0

define_corners ss ff
foreach corner {ss ff} {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CELL)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# worst setup at the slow corner and worst hold at both
foreach {corner delay} {ss max ss min ff min} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL: no $delay path at $corner"
    incr failures
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts "pass: [file tail $::env(HANDOFF_SDC)] $corner $delay worst slack $slack"
}

if {$failures} {
  exit 1
}
