# macro placement from the data flow; every macro pin is on the left edge (M4), so a macro whose pins face east is mirrored (MY)
global core_x core_y site_width row_height dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

set site_width 0.054
set row_height 0.270
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set channel $::env(MACRO_CHANNEL)
set stack_gap [expr { ceil(2.0 * $halo / $row_height) * $row_height }]

# macros of one kit master whose instance name fits a pattern, in name order
proc macros { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc width_of { inst } {
  return [expr { double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc height_of { inst } {
  return [expr { double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# true if every signal pin's centre lies on a routing track of its layer
proc pins_on_tracks { inst } {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    if { [$layer getDirection] eq "VERTICAL" } {
      lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
      set box [$iterm getBBox]
      set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    } else {
      set box [$iterm getBBox]
      set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { ($centre - $origin) % $step != 0 } {
      return 0
    }
  }
  return 1
}

# Lower-left corner in um from the core origin, snapped to the site grid eastwards and to the row grid
# southwards. The row grid (0.27 um) and the M4 tracks (0.048 um) meet only every eight rows, so the macro
# then moves north by the fewest rows that put its pins on tracks, or south where the core ends.
proc put { inst x y orient } {
  global core_x core_y site_width row_height dbu
  set x [expr { $core_x + ceil($x / $site_width - 1e-6) * $site_width }]
  set y [expr { $core_y + floor($y / $row_height + 1e-6) * $row_height }]
  set block [ord::get_db_block]
  set core_top [expr { double([[$block getCoreArea] yMax]) / $dbu }]
  set towards [expr { $y + [height_of $inst] + 8 * $row_height <= $core_top ? 1 : -1 }]
  $inst setOrient $orient
  for { set rows 0 } { $rows < 8 } { incr rows } {
    set moved [expr { $y + $towards * $rows * $row_height }]
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($moved * $dbu) }]
    if { [pins_on_tracks $inst] } {
      break
    }
  }
  if { ![pins_on_tracks $inst] } {
    error "macros: no row within eight puts the pins of [$inst getName] on tracks"
  }
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-4s at %8.3f %8.3f, %d rows moved for tracks" [$inst getName] $orient $x $moved $rows]
  return [expr { $x - $core_x + [width_of $inst] }]
}

proc expect { what list count } {
  if { [llength $list] != $count } {
    error "macros: expected $count $what, found [llength $list]"
  }
}

set context [macros fakeram_256x128 *]
set halves [macros fakeram_256x64 *]
set received [macros fakeregfile_128x64 *rcv*]
set trimmed [macros fakeregfile_128x64 *trim*]
set level6 [macros fakeregfile_32x46 *]
set level7 [macros fakeregfile_64x64 *]
if { [llength $halves] == 0 } {
  expect "context macro" $context 1
} else {
  expect "context macro of 256x128" $context 0
  expect "context halves" $halves 2
}
expect "received banks" $received 2
expect "trimmed banks" $trimmed 2
expect "level-6 macros" $level6 2
expect "level-7 macros" $level7 2

# memory column: the context macro on the south edge, pins east into the channel that holds H1 to H3
set x $::env(MEMORY_COLUMN_X)
if { [llength $halves] == 0 } {
  set x [expr { [put $context $x 0 MY] + $channel }]
  set context_low 0
  set context_high [height_of $context]
} else {
  # The context in two halves, stacked in the column with their pins east into the same channel: the lower
  # half a passage above the south edge, for the west band's wires to the south pins, and the upper half a
  # passage above it, for the ingress's address and write data to the pins on the halves' east side.
  lassign [lsort -command { apply { { a b } {
    expr { [string match $::env(CONTEXT_LOWER_HALF) [$b getName]] - [string match $::env(CONTEXT_LOWER_HALF) [$a getName]] }
  } } } $halves] lower upper
  if { ![string match $::env(CONTEXT_LOWER_HALF) [$lower getName]] || [string match $::env(CONTEXT_LOWER_HALF) [$upper getName]] } {
    error "macros: CONTEXT_LOWER_HALF $::env(CONTEXT_LOWER_HALF) must name one of the two halves"
  }
  put $lower $x $::env(CONTEXT_SOUTH_PASSAGE) MY
  set context_low [expr { double([lindex [$lower getLocation] 1]) / $dbu - $core_y }]
  set y [expr { $context_low + [height_of $lower] + $::env(CONTEXT_HALF_PASSAGE) }]
  set x [expr { [put $upper $x $y MY] + $channel }]
  set context_high [expr { double([lindex [$upper getLocation] 1]) / $dbu - $core_y + [height_of $upper] }]
  set context [list $lower $upper]
}

# received banks face the context macro across the channel, stacked and centred on it
set bank_height [height_of [lindex $received 0]]
set stack_height [expr { 2 * $bank_height + $stack_gap }]
if { [llength $halves] == 0 } {
  set y [expr { ([height_of $context] - $stack_height) / 2 }]
} else {
  set y [expr { ($context_low + $context_high - $stack_height) / 2 }]
}
foreach bank $received {
  set east [put $bank $x $y R0]
  set y [expr { double([lindex [$bank getLocation] 1]) / $dbu - $core_y + $bank_height + $stack_gap }]
}

# trimmed banks back to back with them, pins east towards the centre, a site apart: snapped to the site
# grid alone, their obstructions would stand 10 nm from the received banks', under the metal spacing
set x [expr { $east + $site_width }]
if { [llength $halves] == 0 } {
  set y [expr { ([height_of $context] - $stack_height) / 2 }]
} else {
  set y [expr { ($context_low + $context_high - $stack_height) / 2 }]
}
foreach bank $trimmed {
  put $bank $x $y MY
  set y [expr { double([lindex [$bank getLocation] 1]) / $dbu - $core_y + $bank_height + $stack_gap }]
}

# heap: each level's even and odd macros against the north edge, or HEAP_NORTH_PASSAGE below it, pins facing
# each other across the level logic
set x $::env(HEAP_COLUMN_X)
set north_passage $::env(HEAP_NORTH_PASSAGE)
foreach pair [list $level7 $level6] {
  lassign [lsort -command { apply { { a b } { expr { [string match *odd* [$a getName]] - [string match *odd* [$b getName]] } } } } $pair] even odd
  set top [expr { $core_top - $core_y - $north_passage }]
  set x [expr { [put $even $x [expr { $top - [height_of $even] }] MY] + $channel }]
  set x [expr { [put $odd $x [expr { $top - [height_of $odd] }] R0] + $stack_gap }]
}

# halos, and soft blockages over the gaps between macros that are too narrow to be a channel for logic
set halo_dbu [expr { round($halo * $dbu) }]
set placed [concat $context $received $trimmed $level7 $level6]
foreach inst $placed {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

set narrow [expr { round($channel / 2.0 * $dbu) }]
set touching [expr { round($site_width * $dbu) }]
foreach first $placed {
  foreach second $placed {
    if { [$first getName] >= [$second getName] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set x_low [expr { max([$a xMin], [$b xMin]) }]
    set x_high [expr { min([$a xMax], [$b xMax]) }]
    set y_low [expr { max([$a yMin], [$b yMin]) }]
    set y_high [expr { min([$a yMax], [$b yMax]) }]
    # x_low > x_high is a gap across x, y_low > y_high one across y
    if { $y_low < $y_high && $x_low - $x_high > $touching && $x_low - $x_high < $narrow } {
      set blockage [odb::dbBlockage_create $block $x_high $y_low $x_low $y_high]
    } elseif { $x_low < $x_high && $y_low - $y_high > $touching && $y_low - $y_high < $narrow } {
      set blockage [odb::dbBlockage_create $block $x_low $y_high $x_high $y_low]
    } else {
      continue
    }
    $blockage setSoft
    puts "macros: soft blockage between [$first getName] and [$second getName]"
  }
}

# Rows that run through the gap between two stacked macros lose their part inside it. The grid's M5 straps
# stop at the macros, so the rails there are fed from the gap's ends alone, and the tree's buffers and a
# macro clock driver that sat in the gap drew the worst IR drop of the die (17.1 mV on VSS, run 022).
proc cut_rows_across { x_low x_high y_low y_high } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y_low || [$box yMax] > $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high } {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr { ($x_low - $x0) / $pitch }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr { $x0 + (($x_high - $x0 + $pitch - 1) / $pitch) * $pitch }]
    set east_sites [expr { ($x1 - $east_x) / $pitch }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

set cut 0
foreach first $placed {
  foreach second $placed {
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a yMax] >= [$b yMin] || [$b yMin] - [$a yMax] >= $narrow } {
      continue
    }
    set x_low [expr { max([$a xMin], [$b xMin]) }]
    set x_high [expr { min([$a xMax], [$b xMax]) }]
    if { $x_low >= $x_high } {
      continue
    }
    cut_rows_across $x_low $x_high [$a yMax] [$b yMin]
    puts "macros: rows cut in the gap between [$first getName] and [$second getName]"
    incr cut
  }
}
if { $cut == 0 } {
  error "macros: no gap between stacked macros was found"
}

# a passage above the heap's macros holds no rows, so that the wires along the north edge keep its tracks
if { $north_passage > 0 } {
  foreach inst [concat $level7 $level6] {
    set box [$inst getBBox]
    cut_rows_across [expr { [$box xMin] - $halo_dbu }] [expr { [$box xMax] + $halo_dbu }] [$box yMax] [$core yMax]
  }
  puts "macros: heap macros $north_passage um below the north edge, rows above them cut"
}

# the read data of both received banks meets in the channel logic west of them, and its wires filled the
# channel's vertical tracks across the gap between the banks; cells there are held to half density so that
# the wires spread, and the strip stops four sites short of the halo, where the rows' end caps stand
# With the context in two halves, the passage between them lies west of the gap between the banks, so the
# channel's logic spreads west into it; the strip is left out there, where the passage's full rows put a
# column of taps under it.
if { [llength $halves] == 0 } {
  set bank [[lindex $received 1] getBBox]
  set strip_east [expr { [$bank xMin] - $halo_dbu - 4 * $touching }]
  set blockage [odb::dbBlockage_create $block [expr { $strip_east - round(4.0 * $dbu) }] \
    [expr { [$bank yMin] - round(17.5 * $dbu) }] $strip_east [expr { [$bank yMin] + round(7.5 * $dbu) }]]
  $blockage setMaxDensity 50
}

# Each heap level's read and write data leave the channel between its even and odd macro at the south
# mouth, and the first placement overflowed the vertical tracks by one or two at the odd macro's lower
# pin corner. The mouth of each channel is held to half density, so that the level's logic spreads out
# of it.
foreach pair [list $level7 $level6] {
  lassign [lsort -command { apply { { a b } { expr { [string match *odd* [$a getName]] - [string match *odd* [$b getName]] } } } } $pair] even odd
  set west [$even getBBox]
  set east [$odd getBBox]
  set mouth_west [expr { [$west xMax] + $halo_dbu + 4 * $touching }]
  set mouth_east [expr { [$east xMin] - $halo_dbu - 4 * $touching }]
  set bottom [expr { min([$west yMin], [$east yMin]) }]
  set blockage [odb::dbBlockage_create $block $mouth_west [expr { $bottom - round(10.0 * $dbu) }] \
    $mouth_east [expr { $bottom + round(6.0 * $dbu) }]]
  $blockage setMaxDensity 50
  puts "macros: half density at the mouth of the channel between [$even getName] and [$odd getName]"
}
