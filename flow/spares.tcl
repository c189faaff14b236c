# Spare clusters are FIRM and dont_touch, so that no placer, legalization or repair moves, resizes, uses
# or removes them. The spare flops join the tree and the scan chains, and become dont_touch only after the
# tree is built (post_cts.tcl), since the tree builder refuses a dont_touch sink.

# the flow sources this inside a procedure, so what the procedures below share is global
global block db obstacles busy segments orients row_ys row_height site_width site_origin pitch \
  cluster_rows cluster_width row_cells scan_enable clock tie_fanout kind_counts
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]
set reach [expr { round($::env(SPARE_REACH) * $dbu) }]
set keepout [expr { round($::env(SPARE_MACRO_KEEPOUT) * $dbu) }]
set cluster_rows $::env(SPARE_ROWS)
set tie_fanout $::env(SPARE_TIE_FANOUT)
set suffix _ASAP7_75t_R

# the cluster's cells, kind by kind; each kind's name in an instance is its master's function, lower case
set cells {}
foreach entry $::env(SPARE_CLUSTER) {
  lassign [split $entry :] function count
  set master [$db findMaster $function$suffix]
  if { $master eq "NULL" } {
    error "spares: no master $function$suffix"
  }
  regsub {x[0-9p]+$} [string tolower $function] "" kind
  for { set i 0 } { $i < $count } { incr i } {
    lappend cells [list $master $kind]
  }
}
set tie_master [$db findMaster TIELOx1$suffix]

proc input_pins { master } {
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# pins that a tie cell holds: every input of a logic cell, the data pin of a flop
proc tied_pins { master } {
  if { [string match SDF* [$master getName]] } {
    return { D }
  }
  if { [string match TIE* [$master getName]] } {
    return {}
  }
  return [input_pins $master]
}

# tie cells go ahead of each group of at most SPARE_TIE_FANOUT tied pins
set ordered {}
set held $tie_fanout
foreach cell $cells {
  set count [llength [tied_pins [lindex $cell 0]]]
  if { $count > 0 && $held + $count > $tie_fanout } {
    lappend ordered [list $tie_master tielo]
    set held 0
  }
  incr held $count
  lappend ordered $cell
}
set cells $ordered

# the cells split over the rows at the nearest break to an equal width
set total_width 0
foreach cell $cells {
  incr total_width [[lindex $cell 0] getWidth]
}
set row_cells {}
set row_widths {}
set current {}
set width 0
set row 1
foreach cell $cells {
  set cell_width [[lindex $cell 0] getWidth]
  if { $row < $cluster_rows && $width + $cell_width / 2 > $total_width * $row / $cluster_rows } {
    lappend row_cells $current
    lappend row_widths $width
    set current {}
    set width 0
    incr row
  }
  lappend current $cell
  incr width $cell_width
}
lappend row_cells $current
lappend row_widths $width
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# rows by their lower edge; macros cut a row into segments
set segments {}
set orients {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend segments $y [list $x [expr { $x + [$row getSiteCount] * [[$row getSite] getWidth] }]]
  dict set orients $y [$row getOrient]
}
set row_ys [lsort -integer [dict keys $segments]]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set site_origin [lindex [$first_row getOrigin] 0]

# what the clusters must not overlap: macros with their keepout, blockages, and placed cells such as taps
set obstacles {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend obstacles [list [expr { [$box xMin] - $keepout }] [expr { [$box yMin] - $keepout }] \
      [expr { [$box xMax] + $keepout }] [expr { [$box yMax] + $keepout }]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# occupied x intervals of each row
proc row_busy { y } {
  global obstacles row_height
  set busy {}
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if { $y0 < $y + $row_height && $y1 > $y } {
      lappend busy [list $x0 $x1]
    }
  }
  return [lsort -integer -index 0 $busy]
}
set busy {}
foreach y $row_ys {
  dict set busy $y [row_busy $y]
}

# free x spans of a row, after its busy intervals
proc free_spans { y } {
  global busy segments
  set spans {}
  foreach segment [dict get $segments $y] {
    lassign $segment x end
    foreach interval [dict get $busy $y] {
      lassign $interval x0 x1
      if { $x0 > $x } {
        lappend spans [list $x [expr { min($x0, $end) }]]
      }
      set x [expr { max($x, $x1) }]
      if { $x >= $end } {
        break
      }
    }
    if { $x < $end } {
      lappend spans [list $x $end]
    }
  }
  return $spans
}

proc intersect { spans other } {
  set result {}
  foreach a $spans {
    foreach b $other {
      set lo [expr { max([lindex $a 0], [lindex $b 0]) }]
      set hi [expr { min([lindex $a 1], [lindex $b 1]) }]
      if { $hi > $lo } {
        lappend result [list $lo $hi]
      }
    }
  }
  return $result
}

# the free place nearest a point for a cluster of SPARE_ROWS rows: its lower left corner and distance
proc nearest_place { gx gy } {
  global row_ys cluster_rows cluster_width row_height site_width pitch site_origin
  set best {}
  for { set i 0 } { $i + $cluster_rows <= [llength $row_ys] } { incr i } {
    set y [lindex $row_ys $i]
    if { [lindex $row_ys [expr { $i + $cluster_rows - 1 }]] - $y != ($cluster_rows - 1) * $row_height } {
      continue
    }
    set centre_y [expr { $y + $cluster_rows * $row_height / 2 }]
    set dy [expr { abs($centre_y - $gy) }]
    if { $dy > $pitch } {
      continue
    }
    set spans [free_spans $y]
    for { set k 1 } { $k < $cluster_rows } { incr k } {
      set spans [intersect $spans [free_spans [lindex $row_ys [expr { $i + $k }]]]]
    }
    set origin $site_origin
    foreach span $spans {
      lassign $span lo hi
      # site-aligned left edge inside the span, nearest the point
      set lo [expr { $origin + (($lo - $origin + $site_width - 1) / $site_width) * $site_width }]
      set hi [expr { $origin + (($hi - $cluster_width - $origin) / $site_width) * $site_width }]
      if { $hi < $lo } {
        continue
      }
      set x [expr { $gx - $cluster_width / 2 }]
      set x [expr { $origin + (($x - $origin) / $site_width) * $site_width }]
      set x [expr { min(max($x, $lo), $hi) }]
      set distance [expr { abs($x + $cluster_width / 2 - $gx) + $dy }]
      if { $best eq "" || $distance < [lindex $best 2] } {
        set best [list $x $y $distance]
      }
    }
  }
  return $best
}

# nets that every cluster shares with the design
set scan_enable [$block findNet scan_en]
set clock [[$block findBTerm core_clk] getNet]
if { $scan_enable eq "NULL" || $clock eq "NULL" } {
  error "spares: no scan_en or core_clk net"
}

proc place_cluster { index x y } {
  global block row_cells orients row_ys row_height scan_enable clock obstacles tie_fanout
  set name [format "spare_%02d" $index]
  set tie_net ""
  set tie_count 0
  set row_index [lsearch -exact $row_ys $y]
  set placed {}
  set tie_nets {}
  foreach cells $row_cells {
    set row_y [lindex $row_ys $row_index]
    set orient [dict get $orients $row_y]
    set cx $x
    foreach cell $cells {
      lassign $cell master kind
      dict incr ::kind_counts $kind
      set count [dict get $::kind_counts $kind]
      set inst [odb::dbInst_create $block $master "${name}_${kind}_[expr { $count - 1 }]"]
      $inst setOrient $orient
      $inst setLocation $cx $row_y
      $inst setPlacementStatus FIRM
      incr cx [$master getWidth]
      lappend placed $inst
      if { $kind eq "tielo" } {
        set tie_net [odb::dbNet_create $block "${name}_tie_$tie_count"]
        incr tie_count
        [$inst findITerm L] connect $tie_net
        lappend tie_nets $tie_net
      }
      foreach pin [tied_pins $master] {
        [$inst findITerm $pin] connect $tie_net
      }
      if { [string match SDF* [$master getName]] } {
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_enable
      } else {
        $inst setDoNotTouch 1
      }
    }
    incr row_index
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  set ::kind_counts {}
  lappend obstacles [list $x $y [expr { $x + $::cluster_width }] [expr { $y + [llength $row_cells] * $row_height }]]
  return $placed
}

# the grid: the fewest columns and rows whose pitch stays within SPARE_PITCH
set core_w [expr { [$core xMax] - [$core xMin] }]
set core_h [expr { [$core yMax] - [$core yMin] }]
set columns [expr { int(ceil(double($core_w) / $pitch)) }]
set grid_rows [expr { int(ceil(double($core_h) / $pitch)) }]
set centres {}
set kind_counts {}
set index 0
set moved 0
for { set j 0 } { $j < $grid_rows } { incr j } {
  for { set i 0 } { $i < $columns } { incr i } {
    set gx [expr { [$core xMin] + round(($i + 0.5) * $core_w / $columns) }]
    set gy [expr { [$core yMin] + round(($j + 0.5) * $core_h / $grid_rows) }]
    set place [nearest_place $gx $gy]
    if { $place eq "" } {
      puts [format "spares: no free place within %.1f um of grid point %.1f %.1f" \
        [expr { double($pitch) / $dbu }] [expr { double($gx) / $dbu }] [expr { double($gy) / $dbu }]]
      continue
    }
    lassign $place x y distance
    place_cluster $index $x $y
    foreach y_row [lrange $row_ys [lsearch -exact $row_ys $y] [expr { [lsearch -exact $row_ys $y] + $cluster_rows - 1 }]] {
      dict set busy $y_row [row_busy $y_row]
    }
    lappend centres [list [expr { $x + $cluster_width / 2 }] [expr { $y + $cluster_rows * $row_height / 2 }]]
    if { $distance > $row_height * $cluster_rows } {
      incr moved
    }
    incr index
  }
}
global_connect

# every point of the core rows within SPARE_REACH of a cluster's centre, sampled every four rows and
# every micron
set worst 0
set worst_at {}
set step [expr { $dbu }]
set sampled 0
for { set k 0 } { $k < [llength $row_ys] } { incr k 4 } {
  set y [expr { [lindex $row_ys $k] + $row_height / 2 }]
  foreach segment [dict get $segments [lindex $row_ys $k]] {
   lassign $segment x0 x1
   for { set x $x0 } { $x <= $x1 } { incr x $step } {
    incr sampled
    set nearest ""
    foreach centre $centres {
      set d [expr { abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) }]
      if { $nearest eq "" || $d < $nearest } {
        set nearest $d
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_at [list $x $y]
    }
   }
  }
}

set cluster_cells [llength $cells]
puts [format "spares: %d clusters of %d cells (%.2f x %.2f um), grid %d x %d, %d moved off their grid point" \
  $index $cluster_cells [expr { double($cluster_width) / $dbu }] [expr { double($cluster_rows * $row_height) / $dbu }] \
  $columns $grid_rows $moved]
puts [format "spares: farthest of %d points of the rows from a cluster %.1f um (at %.1f %.1f), reach %.1f um" \
  $sampled [expr { double($worst) / $dbu }] [expr { double([lindex $worst_at 0]) / $dbu }] \
  [expr { double([lindex $worst_at 1]) / $dbu }] [expr { double($reach) / $dbu }]]
if { $worst > $reach } {
  error "spares: a point of the core rows lies [expr { double($worst) / $dbu }] um from the nearest cluster, beyond the reach of [expr { double($reach) / $dbu }] um"
}
