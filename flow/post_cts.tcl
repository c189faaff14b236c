source [file join [file dirname $::env(POST_CTS_TCL)] slack.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] modes.tcl]
set block [ord::get_db_block]

# Each macro's clock pins are driven by a buffer of its own, hung on the ungated register tree at the level
# whose arrival at the macro comes nearest the registers' mean, so that the macro is clocked with them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

set arrivals [lmap pin [all_registers -clock core_clk -clock_pins] { rise_arrival $pin }]
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
puts [format "cts: mean core_clk arrival at %d registers %.1f ps" [llength $arrivals] $mean]

# leaf drivers of the register tree, reached from the clock ports through buffers and inverters
set leaves {}
set nets [lsort -unique [lmap pin $::macro_clock_pins { lindex $pin 2 }]]
set nets [lmap name $nets { $block findNet $name }]
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if { [regexp {^(SDF|DFF|DLL)} [[[$load getInst] getMaster] getName]] } {
          lappend leaves $inst
          break
        }
      }
      lappend next $output
    }
  }
  set nets $next
}

set macros {}
foreach pin $::macro_clock_pins {
  dict lappend macros [lindex $pin 0] [lindex $pin 1]
}
set hung 0
dict for { name pins } $macros {
  set macro [$block findInst $name]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$macro findITerm $pin] getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 / [llength $pins] }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 / [llength $pins] }]
  }

  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }
  if { $nearest eq "" } {
    error "cts: no register tree driver for the clock pins of $name"
  }

  set driver [odb::dbInst_create $block [$nearest getMaster] "clkmacro_$hung"]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clkmacro_net_$hung"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }

  # candidate feeds from the leaf's input up to the root; an inverter on the way flips the polarity
  set probe [get_pins "[$macro getName]/[lindex $pins 0]"]
  set feed [[$nearest findITerm A] getNet]
  set inversions 0
  set chosen ""
  while { $feed ne "NULL" } {
    if { $inversions % 2 == 0 } {
      [$driver findITerm A] connect $feed
      estimate_parasitics -placement
      set arrival [rise_arrival $probe]
      [$driver findITerm A] disconnect
      if { $chosen eq "" || abs($arrival - $mean) < abs($chosen_arrival - $mean) } {
        set chosen $feed
        set chosen_arrival $arrival
      }
    }
    set source ""
    foreach iterm [$feed getITerms] {
      if { [$iterm isOutputSignal] } {
        set source [$iterm getInst]
      }
    }
    if { $source eq "" || ![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]] } {
      break
    }
    if { [string match INV* [[$source getMaster] getName]] } {
      incr inversions
    }
    set feed [[$source findITerm A] getNet]
  }
  [$driver findITerm A] connect $chosen
  puts [format "cts: %s %s on clkmacro_%d, a %s fed from %s, arrival %.1f ps" $name $pins $hung \
    [[$nearest getMaster] getName] [$chosen getName] $chosen_arrival]
  incr hung

  # The tree builder balances with weak buffers, and a weak one that takes macro drivers on top of its
  # branches made its registers up to 60 ps late once routed (run 011), so it is upsized.
  foreach iterm [$chosen getITerms] {
    set source [$iterm getInst]
    if { [$iterm isOutputSignal] && [regexp {^BUFx([2-5]|4f)_ASAP7_75t_(R|L|SL)$} [[$source getMaster] getName] -> size vt] } {
      puts "cts: [$source getName] upsized from [[$source getMaster] getName] to BUFx12f_ASAP7_75t_$vt"
      $source swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
    }
  }
}
global_connect

# port budgets follow the built tree, so the constraints are read again before timing repair
time_both_modes $::env(FLOW_SDC_FILE) $::env(SHIFT_SDC_FILE) $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_stage_slack 4_cts_before_repair

repair_timing_helper {*}$::env(LAYOUT_REPAIR_ARGS)
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_stage_slack 4_cts
