set cell $::env(HANDOFF_CELL)
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# every view present
foreach path $::env(HANDOFF_FILES) {
  check [expr {[file isfile $path] && [file size $path] > 0}] "[file tail $path] present"
}
if {$failures} {
  exit 1
}

# ports of the netlist's top module
set netlist [open $::env(HANDOFF_NETLIST)]
set ports {}
set in_module 0
while {[gets $netlist line] >= 0} {
  if {[regexp "^module $cell " $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ports $name
      dict set declarations $name "$direction $name"
    } else {
      set low [expr {min($msb, $lsb)}]
      set high [expr {max($msb, $lsb)}]
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
      dict set declarations $name "$direction \[$msb:$lsb\] $name"
    }
  } elseif {$in_module && [regexp {^\s*(wire|endmodule)} $line]} {
    break
  }
}
close $netlist
check [expr {[llength $ports] > 0}] "netlist has module $cell with [llength $ports] port bits"

# abstract
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $cell]
check [expr {$master ne "NULL" && $master ne ""}] "LEF has macro $cell"
if {$failures} {
  exit 1
}
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    dict set supply_pins [$mterm getName] [dict keys $layers]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
set signal_pins [lsort -dictionary $signal_pins]
set ports [lsort -dictionary $ports]
check [expr {$signal_pins eq $ports}] "LEF signal pins ([llength $signal_pins]) equal the netlist's ports ([llength $ports])"
if {$signal_pins ne $ports} {
  puts "  only in LEF: [lmap pin $signal_pins { if {$pin in $ports} continue; set pin }]"
  puts "  only in netlist: [lmap pin $ports { if {$pin in $signal_pins} continue; set pin }]"
}
check [expr {[lsort [dict keys $supply_pins]] eq {VDD VSS}}] "LEF supply pins are VDD and VSS"
dict for {name layers} $supply_pins {
  check [expr {$layers eq {M7}}] "$name pin shapes on M7 only"
}
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  check [dict exists $obstructed $layer] "obstruction on $layer"
}

# timing models, one corner each
define_corners ss ff
read_liberty -corner ss $::env(HANDOFF_SS_MODEL)
read_liberty -corner ff $::env(HANDOFF_FF_MODEL)
foreach {corner library} [list ss ${cell}_SS ff ${cell}_FF] {
  set names {}
  foreach pin [get_lib_pins $library/$cell/*] {
    lappend names [get_name $pin]
  }
  # a bus stands in the list beside its bits
  set lib_pins [lmap name $names {
    if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
    set name
  }]
  check [expr {[lsort -dictionary $lib_pins] eq $ports}] "$library pins equal the netlist's ports"
}

# a wrapper that instantiates the block, linked from the LEF and the models
set wrapper [open $::env(HANDOFF_WRAPPER) w]
set names [dict keys $declarations]
puts $wrapper "module ${cell}_wrapper ([join $names {, }]);"
foreach name $names {
  puts $wrapper "  [dict get $declarations $name];"
}
puts $wrapper "  $cell u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(HANDOFF_WRAPPER)
link_design ${cell}_wrapper
check [expr {[get_cells u_block] ne ""}] "wrapper links with u_block"

# one path into the block and one out of it, at each corner
# The clock is propagated, as at a top after its tree. With an ideal clock and both corners loaded,
# OpenSTA takes the slow view's insertion delay off the fast view's arcs as well.
create_clock -name core_clk -period 1052 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_delay 475 -clock core_clk [get_ports hdr_valid]
set_output_delay 475 -clock core_clk [get_ports pl_valid]
set_load 4 [get_ports pl_valid]
foreach corner {ss ff} {
  foreach {through delay} {hdr_valid max hdr_valid min pl_valid max pl_valid min} {
    set paths [find_timing_paths -through [get_pins u_block/$through] -path_delay $delay -scenes $corner]
    check [expr {[llength $paths] == 1}] "$corner $delay path through u_block/$through"
    if {[llength $paths] == 1} {
      set slack($corner,$through,$delay) [get_property [lindex $paths 0] slack]
    }
  }
  report_checks -through [get_pins u_block/pl_valid] -path_delay max -scenes $corner
}

# the fast view must not carry the slow clock-to-output
if {[info exists slack(ss,pl_valid,max)] && [info exists slack(ff,pl_valid,max)]} {
  check [expr {$slack(ff,pl_valid,max) > $slack(ss,pl_valid,max)}] \
    "pl_valid setup slack at ff ($slack(ff,pl_valid,max)) over that at ss ($slack(ss,pl_valid,max))"
}

if {$failures} {
  puts "hand-off check: $failures failed"
  exit 1
}
puts "hand-off check: all passed"
