# holds a placed database to its constraints, macro placement and supply connections; exits 1 on a miss
set misses 0

proc miss { text } {
  global misses
  puts "MISS  $text"
  incr misses
}

proc pass { text } {
  puts "ok    $text"
}

# what a command prints, kept for parsing; a command that fails is a miss
proc printed { command { quiet "" } } {
  set ::printed_text ""
  if { [catch { tee -variable ::printed_text {*}$quiet $command } error] } {
    miss "'$command' failed: $error"
  }
  set text [string trimright $::printed_text "\n"]
  if { $text eq "" } {
    return {}
  }
  return [split $text "\n"]
}

# the layout tool may add a line with the run time and memory of a command
proc run_time { line } {
  return [regexp {^\[INFO [A-Z]+-\d+\] [\w:]+: wall [0-9.]+ s, cpu [0-9.]+ s, peak [0-9.]+ [KMG]B$} $line]
}

proc some { items } {
  set shown [lrange $items 0 3]
  if { [llength $items] > 4 } {
    lappend shown "and [expr { [llength $items] - 4 }] more"
  }
  return [join $shown ", "]
}

set libs $::env(CHECK_LIBS)
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# constraints, one mode for each file
if { [llength $::env(CHECK_SDCS)] == 0 } {
  miss "no constraints were given"
}
foreach sdc $::env(CHECK_SDCS) {
  set mode [file rootname [file tail $sdc]]
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $libs

  # read_sdc prints nothing for a clean file, so every line it prints is a miss
  set lines [printed [list read_sdc $sdc]]
  set unmatched {}
  set warnings {}
  set unparsed {}
  foreach line $lines {
    if { [string trim $line] eq "" || [run_time $line] } {
      continue
    }
    if { [regexp {^\[WARNING STA-\d+\] .* not found\.} $line] || [regexp {^\[WARNING STA-\d+\] .* does nothing} $line] } {
      lappend unmatched [string trim $line]
    } elseif { [regexp {^\[(WARNING|ERROR) [A-Z]+-\d+\]} $line] } {
      lappend warnings [string trim $line]
    } else {
      lappend unparsed [string trim $line]
    }
  }
  if { [llength $unmatched] > 0 } {
    miss "$mode: [llength $unmatched] constraints match nothing: [some $unmatched]"
  }
  if { [llength $warnings] > 0 } {
    miss "$mode: [llength $warnings] warnings on reading the constraints: [some $warnings]"
  }
  if { [llength $unparsed] > 0 } {
    miss "$mode: [llength $unparsed] lines from reading the constraints are not understood: [some $unparsed]"
  }
  if { [llength $unmatched] + [llength $warnings] + [llength $unparsed] == 0 } {
    pass "$mode: $sdc read without warnings"
  }

  # every class of check_setup; a warning line opens a class and the indented lines under it name its objects
  set lines [printed [list check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks -clock_gating] -quiet]
  set classes {}
  set unparsed {}
  set class ""
  foreach line $lines {
    if { [string trim $line] eq "" || [run_time $line] } {
      continue
    }
    if { [regexp {^Warning: There (?:are|is) (\d+) (.*?)\.?$} $line -> count what] } {
      set class "$count $what"
      dict set classes $class {}
    } elseif { $class ne "" && [regexp {^\s+(\S.*)$} $line -> object] } {
      dict lappend classes $class $object
    } else {
      lappend unparsed [string trim $line]
    }
  }
  dict for { class objects } $classes {
    miss "$mode: $class: [some $objects]"
  }
  if { [llength $unparsed] > 0 } {
    miss "$mode: [llength $unparsed] lines from check_setup are not understood: [some $unparsed]"
  }
  if { [dict size $classes] + [llength $unparsed] == 0 } {
    pass "$mode: check_setup finds no unconstrained endpoint, missing delay, unclocked register, loop or gating gap"
  }
}

# macros: inside the core, on the manufacturing and placement grids, clear of other macros and their halos
set core [$block getCoreArea]
set rows [$block getRows]
if { [llength $rows] == 0 } {
  miss "the database has no rows"
  set rows_x 0
  set rows_y 0
  set site_width 1
  set row_height 1
} else {
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set rows_x [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 0 }]]
  set rows_y [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
}
set grid 1
if { [$tech hasManufacturingGrid] } {
  set grid [$tech getManufacturingGrid]
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  miss "the database holds no macro"
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc corners { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a halo keeps standard cells away; another macro may share it only behind the macro, on the edge
# opposite its signal pins, as the back-to-back bitmap banks do
proc behind { inst other } {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  lassign [corners [$other getBBox]] ox0 oy0 ox1 oy1
  set pin_x {}
  foreach iterm [$other getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  if { [llength $pin_x] == 0 } {
    return 0
  }
  set pins_west [expr { [tcl::mathfunc::max {*}$pin_x] < ($ox0 + $ox1) / 2 }]
  set pins_east [expr { [tcl::mathfunc::min {*}$pin_x] > ($ox0 + $ox1) / 2 }]
  if { $x1 <= $ox0 } {
    return $pins_east
  }
  if { $x0 >= $ox1 } {
    return $pins_west
  }
  return 0
}

# the halo box holds the extents to the left, below, to the right and above
proc with_halo { inst } {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set halo [$inst getHalo]
  if { $halo eq "NULL" } {
    return [list $x0 $y0 $x1 $y1]
  }
  return [list [expr { $x0 - [$halo xMin] }] [expr { $y0 - [$halo yMin] }] \
    [expr { $x1 + [$halo xMax] }] [expr { $y1 + [$halo yMax] }]]
}

set illegal 0
foreach inst $macros {
  set name [$inst getName]
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set faults {}

  if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
    lappend faults "outside the core"
  }
  foreach value [list $x0 $y0 $x1 $y1] {
    if { $value % $grid != 0 } {
      lappend faults [format "off the manufacturing grid of %.3f um" [expr { double($grid) / $dbu }]]
      break
    }
  }
  if { ($x0 - $rows_x) % $site_width != 0 || ($y0 - $rows_y) % $row_height != 0 } {
    lappend faults [format "off the placement grid of %.3f by %.3f um" [expr { double($site_width) / $dbu }] [expr { double($row_height) / $dbu }]]
  }
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    if { [overlap [list $x0 $y0 $x1 $y1] [corners [$other getBBox]]] } {
      lappend faults "overlapping [$other getName]"
    } elseif { [overlap [list $x0 $y0 $x1 $y1] [with_halo $other]] && ![behind $inst $other] } {
      lappend faults "inside the halo of [$other getName]"
    }
  }

  if { [llength $faults] > 0 } {
    miss [format "macro %s at (%.3f %.3f) is %s" $name [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }] [join $faults ", "]]
    incr illegal
  }
}
if { $illegal == 0 && [llength $macros] > 0 } {
  pass "[llength $macros] macros inside the core, on the grids, clear of each other and of their halos"
}

# supply pins: each one on a supply net of its own kind
set supply_pins 0
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni { POWER GROUND } } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    } elseif { [$net getSigType] ne $kind } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName] ([$net getSigType])"
    }
  }
}
if { [llength $open] > 0 } {
  miss "[llength $open] of $supply_pins supply pins are not on a supply net of their kind: [some $open]"
} else {
  pass "all $supply_pins supply pins on VDD or VSS"
}

foreach supply { VDD VSS } {
  if { [$block findNet $supply] eq "NULL" } {
    miss "no net $supply"
    continue
  }
  set lines [printed [list check_power_grid -net $supply]]
  set connected 0
  set other {}
  foreach line $lines {
    if { [regexp "^\\\[INFO PSM-\\d+\\\] All shapes on net $supply are connected\\.$" $line] } {
      set connected 1
    } elseif { [string trim $line] ne "" && ![run_time $line] } {
      lappend other [string trim $line]
    }
  }
  if { !$connected || [llength $other] > 0 } {
    miss "power grid of $supply: [some $other]"
  } else {
    pass "power grid of $supply connected"
  }
}

if { $misses > 0 } {
  puts "flow check: $misses misses"
  exit 1
}
puts "flow check: all checks met"
exit 0
