# outline from the netlist: standard cells with scan flops swapped in, taps, hold buffers and macros
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

proc scan_twin { name } {
  if { [regexp {^DFF([HL])QNx[0-9]+_ASAP7_75t_(R|L|SL)$} $name -> edge vt] } {
    return SDF${edge}x1_ASAP7_75t_$vt
  }
  return ""
}

# cells and macros
set cell_area 0.0
set macro_area 0.0
set macro_inputs 0
set flops 0
set muxed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match -nocase *clk* [$mterm getName]] } {
        incr macro_inputs
      }
    }
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin ne "" } {
    set master [$db findMaster $twin]
    incr flops
  } elseif { [string match DFF* [$master getName]] } {
    # a flop without a scan twin takes a scan multiplexer and its inverter
    set cell_area [expr { $cell_area + [master_area [$db findMaster AO22x1_ASAP7_75t_R]] + [master_area [$db findMaster INVx1_ASAP7_75t_R]] }]
    incr muxed
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

# hold buffers on the macro inputs
set hold_master [$db findMaster $::env(HOLD_BUF_CELL)]
set hold_area [expr { $::env(HOLD_BUFFERS_PER_MACRO_INPUT) * $macro_inputs * [master_area $hold_master] }]

# core height and width for the aspect of the outline, with taps counted on the rows this gives
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found ne "NULL" } {
    set site $found
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set margin $::env(FLOORPLAN_MARGIN)
set aspect $::env(FLOORPLAN_ASPECT)
set utilization $::env(FLOORPLAN_UTILIZATION)

set tap_total 0.0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set needed [expr { ($cell_area + $hold_area + $tap_total + $macro_area) / $utilization }]
  # (aspect * H - 2m) (H - 2m) = core area, H being the die height
  set a $aspect
  set b [expr { -2.0 * $margin * ($aspect + 1) }]
  set c [expr { 4.0 * $margin * $margin - $needed }]
  set die_height [expr { (-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a) }]
  set core_height [expr { ceil(($die_height - 2 * $margin) / $row_height) * $row_height }]
  set core_width [expr { ceil(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width }]
  set rows [expr { round($core_height / $row_height) }]
  set tap_total [expr { $rows * (2 + ceil($core_width / 25.0)) * $tap_area }]
}

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
puts [format "floorplan: the netlist asks for a core of %.3f x %.3f um at %.0f%%" $core_width $core_height [expr { 100 * $utilization }]]

# The outline was fixed at RTL freeze, so a later netlist is placed in it at whatever utilization it takes.
lassign $::env(FROZEN_DIE_SIZE) die_width die_height
set core_width [expr { $die_width - 2 * $margin }]
set core_height [expr { $die_height - 2 * $margin }]
set utilization [expr { ($cell_area + $hold_area + $tap_total + $macro_area) / ($core_width * $core_height) }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "floorplan: %d flops as scan flops, %d behind a scan multiplexer, cells %.0f um2, hold buffers %.0f um2 (%d macro inputs), taps %.0f um2, macros %.0f um2" \
  $flops $muxed $cell_area $hold_area $macro_inputs $tap_total $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.0f um2) for %.0f%%, die %.3f x %.3f um, aspect %.3f" \
  $core_width $core_height [expr { $core_width * $core_height }] [expr { 100 * $utilization }] \
  $die_width $die_height [expr { $die_width / $die_height }]]
