# setup slack at the slow corner of the nets and pins that a change touched, on a final layout's extracted
# wires; with ECO_SLACK_BEFORE, beside the figures of the layout before the change
foreach lib $::env(TIMING_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
set block [ord::get_db_block]

# A net's worst path runs through its driver, so the driver's slack stands for the net.
proc net_slack { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    return "-"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [pin_slack [$iterm getName /]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [pin_slack [$bterm getName]]
    }
  }
  return "-"
}

proc pin_slack { name } {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 0 } {
    set pins [get_ports -quiet $name]
  }
  if { [llength $pins] == 0 } {
    return "-"
  }
  set slack [get_property $pins slack_max]
  if { $slack eq "" || abs($slack) > 1e6 } {
    return "unconstrained"
  }
  return [format %.1f $slack]
}

set before {}
if { [info exists ::env(ECO_SLACK_BEFORE)] } {
  set stream [open $::env(ECO_SLACK_BEFORE)]
  while { [gets $stream line] >= 0 } {
    dict set before [lrange $line 0 1] [lindex $line 2]
  }
  close $stream
}

set rows {}
set stream [open $::env(ECO_POINTS)]
while { [gets $stream line] >= 0 } {
  lassign $line kind name
  if { $kind eq "net" } {
    set slack [net_slack $name]
  } elseif { $kind eq "pin" } {
    set slack [pin_slack $name]
  } else {
    error "eco slack: unknown point '$line' in $::env(ECO_POINTS)"
  }
  if { [info exists ::env(ECO_SLACK_BEFORE)] } {
    set earlier [expr { [dict exists $before [list $kind $name]] ? [dict get $before [list $kind $name]] : "-" }]
    lappend rows [list $kind $name $earlier $slack]
  } else {
    lappend rows [list $kind $name $slack]
  }
}
close $stream

set stream [open $::env(ECO_SLACK) w]
if { [info exists ::env(ECO_SLACK_BEFORE)] } {
  set heading [format "%-4s %-60s %10s %10s" "" "setup slack at SS, ps" before after]
  puts $heading
  puts $stream $heading
  foreach row $rows {
    set line [format "%-4s %-60s %10s %10s" {*}$row]
    puts $line
    puts $stream $line
  }
} else {
  foreach row $rows {
    puts $stream [list {*}$row]
  }
}
close $stream
