# input port buffers beside their pins, kept there through every repair
# Global placement puts a port's buffer next to its loads, which can leave tens of microns of wire
# between the pin and the buffer. A Liberty model of the block can only give that wire as pin
# capacitance, and then reads the input's hold several picoseconds looser than the block, so every
# input buffer goes to the core row next to its pin, and detailed placement legalizes it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_ports { core_clk ts_clk }
set moved 0

foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0 } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] != 1 } {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }

  set box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max($pin_y, [$core yMin]), [$core yMax] - $row_height) }]
  set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  $buffer setLocation $x $y
  # dont_touch keeps the buffer and its wire from the pin through every later repair: no repair resizes,
  # removes or replaces the buffer, or puts a cell between it and the pin
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr moved
}

utl::report "port buffers: $moved input buffers moved beside their pins"
if { $moved == 0 } {
  error "port buffers: no input port drives a single buffer"
}
