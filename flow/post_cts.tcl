source [file join [file dirname $::env(POST_CTS_TCL)] slack.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] modes.tcl]
set block [ord::get_db_block]

# The spare flops are sinks of the tree, which refuses a dont_touch sink, so they become dont_touch only
# now, before any repair can resize or remove them (spares.tcl).
set spare_flops 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops set dont_touch"

# The tree's first cell goes beside the core_clk pin, through a buffer where the tree builder placed it
# far away. Otherwise the port drives the wire to it, which the block's models can only give as pin
# capacitance: 11 fF for a first cell 74 um away, 2 fF for release 2.0's beside the pin.
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm core_clk]
set clock_port_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set first_cells [$clock_port_net getITerms]
set far 0
foreach iterm $first_cells {
  set box [[$iterm getInst] getBBox]
  set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }]
  puts [format "cts: %s stands %.1f um from the core_clk pin" [[$iterm getInst] getName] [expr { double($distance) / $dbu }]]
  if { $distance > $::env(CLOCK_ROOT_DISTANCE) * $dbu } {
    set far 1
  }
}
set clock_root ""
if { $far } {
  set clock_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx10_ASAP7_75t_R] clkroot_core_clk]
  set root_net [odb::dbNet_create $block clkroot_net_core_clk]
  $root_net setSigType CLOCK
  foreach iterm $first_cells {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$clock_root findITerm A] connect $clock_port_net
  [$clock_root findITerm Y] connect $root_net
  set core [$block getCoreArea]
  set width [[$clock_root getMaster] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr { min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max($pin_y, [$core yMin]), [$core yMax] - $row_height) }]
  set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  $clock_root setLocation $x $y
  $clock_root setPlacementStatus PLACED
  $clock_root setDoNotTouch 1
  puts "cts: clkroot_core_clk put beside the core_clk pin, ahead of [llength $first_cells] first cells"
}

# Each macro's clock pins are driven by a buffer of its own, hung on the ungated register tree at the level
# whose arrival at the macro comes nearest MACRO_CLOCK_LEAD ahead of the registers' mean. Every macro
# input asks for 50 ps of hold, and the read paths had 100 ps and more to spare at SS (run 013).
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

set arrivals [lmap pin [all_registers -clock core_clk -clock_pins] { rise_arrival $pin }]
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
puts [format "cts: mean core_clk arrival at %d registers %.1f ps" [llength $arrivals] $mean]
set macro_target [expr { $mean - $::env(MACRO_CLOCK_LEAD) }]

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
# core grid M5 straps of VDD (x centre, y span), each with a VSS strap beside it
set m5_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M5" } {
      continue
    }
    if { [$wire getDX] < [$wire getDY] && [$wire getDX] < 0.15 * $dbu } {
      lappend m5_straps [list [expr { ([$wire xMin] + [$wire xMax]) / 2 }] [$wire yMin] [$wire yMax]]
    }
  }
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

  # A driver copied from the nearest leaf could be a BUFx2, which hung near the root left 384 ps of slew
  # at the L7 macros' clock pins at SS (run 013), so every macro gets a strong one.
  # At the macro's pin edge the driver stood at the end of a row, up to 5.4 um of M1 and M2 rail from the
  # nearest via stack, and its spot was the block's worst static drop (run 031). It goes on the nearest
  # M5 strap pair outside the macro, whose via stacks feed the rails there.
  set macro_box [$macro getBBox]
  set strap_x ""
  foreach strap $m5_straps {
    lassign $strap centre bottom top
    if { $y < $bottom || $y > $top } {
      continue
    }
    if { $centre > [$macro_box xMin] - $dbu && $centre < [$macro_box xMax] + $dbu } {
      continue
    }
    if { $strap_x eq "" || abs($centre - $x) < abs($strap_x - $x) } {
      set strap_x $centre
    }
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  if { $strap_x ne "" } {
    set x [expr { $strap_x - [$master getWidth] / 2 }]
  }
  set driver [odb::dbInst_create $block $master "clkmacro_$hung"]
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
      if { $chosen eq "" || abs($arrival - $macro_target) < abs($chosen_arrival - $macro_target) } {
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
  puts [format "cts: %s %s on clkmacro_%d near %s, fed from %s, arrival %.1f ps" $name $pins $hung \
    [$nearest getName] [$chosen getName] $chosen_arrival]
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

# The tree's strong buffers draw 10 to 20 uW each, and two of them at the west end of a row in the channel
# beside the context memory, 4.5 um of M1 and M2 rail from the nearest via stack, were the base's worst
# static drop (run 033). Each goes on the nearest core M5 strap pair of its row segment, as the macro
# drivers do, and detailed placement legalizes it there after repair.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box yMin] [$box xMax]]
}
set on_straps 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] || ![regexp {^BUFx(12f?|16f|24)_} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach segment $segments {
    lassign $segment row_start row_y row_end
    if { $row_y != $y || $x < $row_start || $x + $width > $row_end } {
      continue
    }
    foreach strap $m5_straps {
      lassign $strap centre bottom top
      set strap_x [expr { $centre - $width / 2 }]
      if { $y < $bottom || $y > $top || $strap_x < $row_start || $strap_x + $width > $row_end } {
        continue
      }
      if { $best eq "" || abs($strap_x - $x) < abs($best - $x) } {
        set best $strap_x
      }
    }
  }
  if { $best ne "" && $best != $x } {
    $inst setLocation $best $y
    incr on_straps
  }
}
puts "cts: $on_straps strong tree buffers put on the nearest M5 strap pair of their row"

# Clock gates whose registers capture input ports alone are moved up the tree as well. The ports' hold
# budget of 0 ps counts from the mean arrival, and the derated tree behind the gate of the header
# register took some 430 hold buffers on hdr_data (run 013), whose register launches into paths with
# about 150 ps to spare at SS. The lead is kept small, because sign-off holds port registers within
# 58.8 ps of the mean, and a lead of 40 ps put them 54 ps ahead once extracted.
proc gated_registers { gate } {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { [regexp {^(BUF|INV)} $master] && $pin eq "A" } {
          lappend next [[$inst findITerm Y] getNet]
        } elseif { [regexp {^(SDF|DFF)} $master] && $pin eq "CLK" } {
          lappend registers $inst
        }
      }
    }
    set nets $next
  }
  return $registers
}

# a start point without a hierarchy separator is a port of the block
global register_cells
set register_cells {}
foreach cell [all_registers -edge_triggered] {
  dict set register_cells [[sta::sta_to_db_inst $cell] getId] $cell
}

proc register_pin { register name } {
  global register_cells
  foreach pin [get_pins -of_objects [dict get $register_cells [$register getId]]] {
    if { [get_property $pin lib_pin_name] eq $name } {
      return $pin
    }
  }
  error "cts: no pin $name on [$register getName]"
}

proc captures_ports_only { register } {
  foreach start [get_fanin -to [register_pin $register D] -flat -startpoints_only] {
    if { [string first / [get_full_name $start]] >= 0 || [get_property $start direction] ne "input" } {
      return 0
    }
  }
  return 1
}

set port_target [expr { $mean - $::env(PORT_CAPTURE_LEAD) }]
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set registers [gated_registers $gate]
  set port_capture [expr { [llength $registers] > 0 }]
  foreach register $registers {
    if { ![captures_ports_only $register] } {
      set port_capture 0
      break
    }
  }
  if { !$port_capture } {
    continue
  }
  set clock_pins [lmap register $registers { register_pin $register CLK }]
  set clock_iterm [$gate findITerm CLK]
  set feed [$clock_iterm getNet]
  set inversions 0
  set chosen ""
  while { $feed ne "NULL" } {
    if { $inversions % 2 == 0 } {
      $clock_iterm disconnect
      $clock_iterm connect $feed
      estimate_parasitics -placement
      set arrivals [lmap pin $clock_pins { rise_arrival $pin }]
      set arrival [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      if { $chosen eq "" || abs($arrival - $port_target) < abs($chosen_arrival - $port_target) } {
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
    if { $source eq "" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]] } {
      break
    }
    if { [string match INV* [[$source getMaster] getName]] } {
      incr inversions
    }
    set feed [[$source findITerm A] getNet]
  }
  $clock_iterm disconnect
  $clock_iterm connect $chosen
  puts [format "cts: gate %s of %d port capture registers fed from %s, their mean arrival %.1f ps" \
    [$gate getName] [llength $registers] [$chosen getName] $chosen_arrival]
}

# In shift both clocks run in phase, and the ts_clk tree, a third as deep as core_clk's, clocked its
# registers about 240 ps early at SS, so the held time into core_clk registers took some 290 hold buffers
# (run 013). A chain of buffers at the root of the ts_clk tree brings its mean arrival up to core_clk's.
# In func the clocks are asynchronous and the ts_time budget follows the tree, so nothing else moves.
set ts_port_net [[$block findBTerm ts_clk] getNet]
set ts_roots [$ts_port_net getITerms]
set ts_pins [all_registers -clock ts_clk -clock_pins]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set box [[[lindex $ts_roots 0] getInst] getBBox]
set chain_end $ts_port_net
set ts_mean 0
for { set stage 0 } { $stage < 40 } { incr stage } {
  estimate_parasitics -placement
  set ts_arrivals [lmap pin $ts_pins { rise_arrival $pin }]
  set ts_mean [expr { [tcl::mathop::+ {*}$ts_arrivals] / [llength $ts_arrivals] }]
  if { $ts_mean > $mean - 15 } {
    break
  }
  set delay [odb::dbInst_create $block $delay_master "clkdelay_ts_$stage"]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clkdelay_ts_net_$stage"]
  $net setSigType CLOCK
  foreach iterm $ts_roots {
    $iterm disconnect
    $iterm connect $net
  }
  [$delay findITerm Y] connect $net
  [$delay findITerm A] connect $chain_end
  set ts_roots [list [$delay findITerm A]]
}
puts [format "cts: %d delay buffers at the ts_clk root, mean ts_clk arrival %.1f ps against core_clk %.1f ps" \
  $stage $ts_mean $mean]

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
if { $clock_root ne "" } {
  $clock_root setPlacementStatus FIRM
}
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_stage_slack 4_cts
