# one corner a session, so that each corner's arrivals stand alone
foreach lib $::env(READIN_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READIN_NETLIST)
link_design $::env(READIN_CELL)
read_spef $::env(READIN_SPEF)
read_sdc $::env(READIN_SDC)
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

set figures [open $::env(READIN_FIGURES) w]
puts $figures "corner $::env(READIN_CORNER)"

# The port budgets count from a register near the mean clock arrival, which the SDC names as the
# reference pin of its port delays. Setup takes that pin's late arrival, hold its early one.
set sdc [open $::env(READIN_SDC)]
set sdc_text [read $sdc]
close $sdc
set references {}
foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  dict set references $clock $pin
}
if {[dict size $references] == 0} {
  puts "FAIL: no reference pin in $::env(READIN_SDC)"
  exit 1
}
dict for {clock pin} $references {
  set late [get_property [get_pins $pin] arrival_max_rise]
  set early [get_property [get_pins $pin] arrival_min_rise]
  puts $figures "reference $clock {$pin} $late $early"
}

# insertion delay over the registers of each clock, macros included
foreach clock [lsort [dict keys $references]] {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    lappend late $arrival
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    puts "FAIL: no register on $clock"
    exit 1
  }
  set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $late])}]

  # the port's driver stands outside the block, so the tree is measured from the cell that the port drives
  set root_pins [get_pins -of_objects [get_nets [get_full_name [get_property [get_clocks $clock] sources]]] \
    -filter "direction == input"]
  if {[llength $root_pins] != 1} {
    puts "FAIL: $clock port drives [llength $root_pins] cells, not one"
    exit 1
  }
  set root [expr {([get_property $root_pins arrival_max_rise] + [get_property $root_pins arrival_min_rise]) / 2.0}]
  puts $figures [format "clock %s %d %.2f %.2f %.2f %.2f %.2f" $clock [llength $late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] $root]
  puts [format "%s %s: %d clock pins, insertion delay %.1f ps mean from the tree's root, late arrivals spread over %.1f ps" \
    $::env(READIN_CORNER) $clock [llength $late] [expr {$mean - $root}] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}

# worst setup and hold slack of the paths from each input and to each output; a port without a load
# or driver inside the block has no path
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set net [get_nets -quiet $name]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
    puts $figures "port $name $direction none none"
    continue
  }
  puts $figures "port $name $direction [get_property $port slack_max] [get_property $port slack_min]"
}
close $figures
