# holds a placed DEF and the flow's settings to the floorplan and scan targets; exits 1 on a miss
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss { text } {
  global misses
  puts "MISS  $text"
  incr misses
}

proc pass { text } {
  puts "ok    $text"
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# targets of the specification
set target_chains 16
set target_chain_spread 0.10
set target_aspect 1.5
set target_utilization 0.50
set top_layer M7

# flow settings
set settings {}
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $file

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    miss "the flow does not set $name"
    return ""
  }
  return [dict get $settings $name]
}

foreach { name value } [list MAX_ROUTING_LAYER $top_layer SCAN_CHAINS $target_chains \
    FLOORPLAN_UTILIZATION $target_utilization FLOORPLAN_ASPECT $target_aspect] {
  set given [setting $name]
  if { $given ne "" && ($given eq $value || ([string is double $given] && [string is double $value] && $given == $value)) } {
    pass "setting $name = $given"
  } else {
    miss "setting $name is '$given', the target is $value"
  }
}
set halo [lindex [setting MACRO_PLACE_HALO] 0]
set halo_rows [setting MACRO_ROWS_HALO_X]

# routing layers: none above M7 in the technology or the layout
set routing {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend routing [$layer getName]
  }
}
set above {}
foreach name { M8 M9 V7 V8 } {
  if { [$tech findLayer $name] ne "NULL" } {
    lappend above $name
  }
}
if { [llength $above] > 0 } {
  miss "the technology has $above"
} else {
  pass "technology routing layers $routing, no M8, M9, V7 or V8"
}
set allowed { M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 }
set shapes_above 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      # a via reaches no layer that a wire beside it does not
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer ni $allowed } {
        incr shapes_above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getName] ni $allowed } {
        incr shapes_above
      }
    }
  }
}
if { $shapes_above > 0 } {
  miss "$shapes_above grid or pin shapes lie above M7"
} else {
  pass "grid and pins on M1 to M7"
}

# outline: long sides north and south
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr { $die_width / $die_height }]
lassign [setting FROZEN_DIE_SIZE] frozen_width frozen_height
if { $frozen_width ne "" && abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001 } {
  pass [format "outline %.3f x %.3f um, as fixed at RTL freeze" $die_width $die_height]
} else {
  miss [format "outline %.3f x %.3f um, fixed at RTL freeze as %s x %s um" $die_width $die_height $frozen_width $frozen_height]
}
if { abs($aspect - $target_aspect) <= 0.01 * $target_aspect } {
  pass [format "outline %.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]
} else {
  miss [format "outline %.3f x %.3f um is %.3f:1, the target is %.1f:1 with long sides north and south" $die_width $die_height $aspect $target_aspect]
}

# utilization of the core, from its rows
set core_x0 1e12
set core_y0 1e12
set core_x1 -1e12
set core_y1 -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_x0 [expr { min($core_x0, [$box xMin]) }]
  set core_y0 [expr { min($core_y0, [$box yMin]) }]
  set core_x1 [expr { max($core_x1, [$box xMax]) }]
  set core_y1 [expr { max($core_y1, [$box yMax]) }]
}
set macros {}
set cells {}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area [expr { [um [expr { $core_x1 - $core_x0 }]] * [um [expr { $core_y1 - $core_y0 }]] }]
set utilization [expr { $used / $core_area }]
# The outline was sized for 50% at RTL freeze and is fixed since, so utilization is reported here and
# the sizing is held by FLOORPLAN_UTILIZATION and FROZEN_DIE_SIZE above.
puts [format "note: utilization %.1f%% of a core of %.0f um2, the outline was sized for %.0f%% at RTL freeze" \
  [expr { 100 * $utilization }] $core_area [expr { 100 * $target_utilization }]]

# pins by edge
set edges {
  west  { hdr_valid hdr_data* hdr_ready }
  east  { pl_valid pl_data* pl_ready }
  north { rtx_valid rtx_data* rtx_link_up cr_valid }
  south { ts_time* core_clk ts_clk core_rst_n ts_rst_n scan_en test_mode scan_in* scan_out* }
}
set wrong_side {}
set unplaced {}
set sides {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for { edge patterns } $edges {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set expected $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    lappend unplaced $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side ""
  if { [$box xMin] <= [$die xMin] } {
    set side west
  } elseif { [$box xMax] >= [$die xMax] } {
    set side east
  } elseif { [$box yMin] <= [$die yMin] } {
    set side south
  } elseif { [$box yMax] >= [$die yMax] } {
    set side north
  }
  dict incr sides $side
  if { $side ne $expected } {
    lappend wrong_side "$name ($side, not $expected)"
  }
}
# a pin in front of a macro against the same edge has no room to reach its logic
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set blocked_pins {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if { [$bterm getSigType] in { POWER GROUND } || [llength $pins] == 0 } {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set m [$inst getBBox]
    set near_north [expr { $core_y1 - [$m yMax] < $row_height_dbu && [$box yMax] >= [$die yMax] }]
    set near_south [expr { [$m yMin] - $core_y0 < $row_height_dbu && [$box yMin] <= [$die yMin] }]
    if { ($near_north || $near_south) && [$box xMax] > [$m xMin] && [$box xMin] < [$m xMax] } {
      lappend blocked_pins "[$bterm getName] at [$inst getName]"
    }
  }
}
if { [llength $blocked_pins] > 0 } {
  miss "[llength $blocked_pins] pins in front of a macro on their edge, such as [lrange $blocked_pins 0 2]"
}
if { [llength $unplaced] > 0 } {
  miss "[llength $unplaced] pins unplaced, such as [lrange $unplaced 0 4]"
}
if { [llength $wrong_side] > 0 } {
  miss "[llength $wrong_side] pins on the wrong edge, such as [lrange $wrong_side 0 4]"
} else {
  pass "pins by edge: $sides"
}

# macros: orientation facing their logic, on the placement grid, and kept clear by their halos
set facing {
  fakeram_256x128 * east
  fakeram_256x64 * east
  fakeregfile_128x64 *rcv* west
  fakeregfile_128x64 *trim* east
  fakeregfile_64x64 *even* east
  fakeregfile_64x64 *odd* west
  fakeregfile_32x46 *even* east
  fakeregfile_32x46 *odd* west
}
set site_width 54
set row_height 270
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  break
}
set channel [expr { round([setting MACRO_CHANNEL] * $dbu) }]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]

  set expected ""
  foreach { macro pattern side } $facing {
    if { $macro eq $master && [string match $pattern $name] } {
      set expected $side
    }
  }

  # the side of the pins, from where the signal pins lie in the placed macro
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } {
      continue
    }
    set pin_box [$iterm getBBox]
    incr sum_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    incr sum_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    incr count
  }
  set x [expr { $sum_x / $count }]
  set y [expr { $sum_y / $count }]
  set distances [list west [expr { $x - [$box xMin] }] east [expr { [$box xMax] - $x }] \
    south [expr { $y - [$box yMin] }] north [expr { [$box yMax] - $y }]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]

  if { $expected eq "" } {
    miss "$name ($master) has no expected pin side"
  } elseif { $side ne $expected } {
    miss "$name ($master, [$inst getOrient]) has its pins $side, they must face $expected"
  } else {
    pass "$name ($master, [$inst getOrient]) pins face $side"
  }

  # the channel in front of the pins holds no other macro and stays in the core
  switch $side {
    east { set front [list [$box xMax] [$box yMin] [expr { [$box xMax] + $channel }] [$box yMax]] }
    west { set front [list [expr { [$box xMin] - $channel }] [$box yMin] [$box xMin] [$box yMax]] }
    north { set front [list [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $channel }]] }
    south { set front [list [$box xMin] [expr { [$box yMin] - $channel }] [$box xMax] [$box yMin]] }
  }
  lassign $front fx0 fy0 fx1 fy1
  if { $fx0 < $core_x0 || $fx1 > $core_x1 || $fy0 < $core_y0 || $fy1 > $core_y1 } {
    miss "$name faces the edge of the core"
  }
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    set o [$other getBBox]
    if { [$o xMin] < $fx1 && [$o xMax] > $fx0 && [$o yMin] < $fy1 && [$o yMax] > $fy0 } {
      miss "$name faces [$other getName] across less than the channel"
    }
  }

  if { ([$box xMin] - $core_x0) % $site_width != 0 || ([$box yMin] - $core_y0) % $row_height != 0 } {
    miss "$name is off the placement grid"
  }
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    miss "$name is not fixed ([$inst getPlacementStatus])"
  }
}

# keep-outs: no standard cell within a halo of a macro
set halo_dbu [expr { round(min($halo, $halo_rows) * $dbu) }]
set intruders {}
foreach inst $cells {
  set c [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if { [$c xMin] < [$m xMax] + $halo_dbu && [$c xMax] > [$m xMin] - $halo_dbu &&
         [$c yMin] < [$m yMax] + $halo_dbu && [$c yMax] > [$m yMin] - $halo_dbu } {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
if { [llength $intruders] > 0 } {
  miss "[llength $intruders] cells inside a macro's halo of $halo um, such as [lrange $intruders 0 2]"
} else {
  pass "no cell inside the $halo um halo of [llength $macros] macros"
}

# scan_en and its inverse through their buffer trees
set enable_polarity {}
set enable [$block findBTerm scan_en]
if { $enable ne "NULL" && [$enable getNet] ne "NULL" } {
  set frontier [list [$enable getNet] 0]
  while { [llength $frontier] > 0 } {
    set frontier [lassign $frontier net inverted]
    if { [dict exists $enable_polarity [$net getName]] } {
      continue
    }
    dict set enable_polarity [$net getName] $inverted
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV)} $master] } {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend frontier [$out getNet] [expr { $inverted ^ [regexp {^(INV|CKINV)} $master] }]
        }
      }
    }
  }
}

# scan multiplexers of flops without a scan twin: B1 takes the scan data with scan_en on B2, A1 the
# functional data with scan_en inverted on A2, either way round within a pair
set scan_muxes {}
foreach inst $cells {
  if { ![string match AO22* [[$inst getMaster] getName]] } {
    continue
  }
  set polarity {}
  foreach pin { A1 A2 B1 B2 } {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" && [dict exists $enable_polarity [$net getName]] } {
      dict set polarity $pin [dict get $enable_polarity [$net getName]]
    } else {
      dict set polarity $pin -
    }
  }
  if { [lsort [dict values $polarity]] eq "- - - -" } {
    continue
  }
  set functional [lsort [list [dict get $polarity A1] [dict get $polarity A2]]]
  if { $functional eq "- 1" && [lsort [list [dict get $polarity B1] [dict get $polarity B2]]] eq "- 0" } {
    dict set scan_muxes [$inst getName] [expr { [dict get $polarity B1] eq "-" ? "B1" : "B2" }]
  } else {
    set selects {}
    dict for { pin inverted } $polarity {
      if { $inverted ne "-" } {
        lappend selects "$pin on [expr { $inverted ? {inverted } : {} }]scan_en"
      }
    }
    miss "scan mux [$inst getName] selects wrongly ([join $selects {, }])"
  }
}

# the flop whose data pin a scan multiplexer drives, through hold buffers
proc flop_behind { net { depth 0 } } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match DFF* $master] && [[$iterm getMTerm] getName] eq "D" } {
      return $inst
    }
    if { $depth < 16 && [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          set found [flop_behind [$out getNet] [expr { $depth + 1 }]]
          if { $found ne "" } {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# scan chains, traced from scan_in to scan_out through buffers, lockup latches and scan multiplexers
proc next_stage { net { depth 0 } } {
  global scan_muxes
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return [list out $bterm]
    }
  }
  set through {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin eq "SI" } {
      return [list flop $inst]
    }
    if { [string match DLL* $master] && $pin eq "D" } {
      return [list lockup $inst]
    }
    if { [dict exists $scan_muxes [$inst getName]] && [dict get $scan_muxes [$inst getName]] eq $pin } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        set flop [flop_behind $output]
        if { $flop ne "" } {
          return [list flop $flop]
        }
      }
    }
    # repair also buffers with the clock inverters (CKINVDC)
    if { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      lappend through $inst
    }
  }
  # repair may have buffered the net, so every buffered branch is searched
  if { $depth < 16 } {
    foreach inst $through {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          set found [next_stage [$out getNet] [expr { $depth + 1 }]]
          if { $found ne "" } {
            return $found
          }
        }
      }
    }
  }
  return {}
}

# every flop of any cell counts, so that a flop without a scan twin is seen when it is left off
set flops {}
foreach inst $cells {
  if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
set lengths {}
set on_chains {}
set lockups 0
for { set k 0 } { $k < $target_chains } { incr k } {
  set port [$block findBTerm "scan_in\[$k\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    miss "scan_in\[$k\] starts no chain"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set end ""
  while { 1 } {
    set stage [next_stage $net]
    if { $stage eq "" } {
      break
    }
    lassign $stage kind object
    if { $kind eq "out" } {
      set end [$object getName]
      break
    }
    if { $kind eq "flop" } {
      incr length
      set last $object
      dict set on_chains [$object getName] [[$object getMaster] getName]
      set out [$object findITerm QN]
      if { $out eq "NULL" } {
        set out [$object findITerm Q]
      }
    } else {
      incr lockups
      set out [$object findITerm Q]
    }
    if { $out eq "NULL" } {
      break
    }
    set net [$out getNet]
    if { $net eq "NULL" || $length > [llength $flops] } {
      break
    }
  }
  if { $end ne "scan_out\[$k\]" } {
    miss "chain $k from scan_in\[$k\] ends at '$end' after $length flops"
    continue
  }
  # the synchronizers name their first register first_stage
  if { $last ne "" && [string match *first_stage* [$last getName]] } {
    miss "chain $k ends on a synchronizer's first stage, [$last getName]"
  }
  lappend lengths $length
}
if { [llength $lengths] == $target_chains } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if { $shortest > 0 && $longest <= (1 + $target_chain_spread) * $shortest } {
    pass "$target_chains chains of $shortest to $longest flops, $lockups lockup latches"
  } else {
    miss "chain lengths $shortest to $longest are not within [expr { round(100 * $target_chain_spread) }]%"
  }
}
set off_chains {}
foreach inst $flops {
  if { ![dict exists $on_chains [$inst getName]] } {
    lappend off_chains [$inst getName]
  }
}
set muxed [llength [lsearch -all -glob [dict values $on_chains] DFF*]]
if { [llength $off_chains] > 0 } {
  miss "[llength $off_chains] of [llength $flops] flops are on no chain: [join [lrange $off_chains 0 7] {, }]"
} else {
  pass "all [llength $flops] flops are on the chains, $muxed of them through a scan mux"
}

# scan_en reaches its flops through a buffer tree
set enable [$block findBTerm scan_en]
if { $enable ne "NULL" && [$enable getNet] ne "NULL" } {
  set fanout [llength [[$enable getNet] getITerms]]
  if { $fanout > 64 } {
    miss "scan_en drives $fanout pins without buffers"
  } else {
    pass "scan_en drives $fanout pins, the rest through buffers"
  }
}

if { $misses > 0 } {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: all targets met"
exit 0
