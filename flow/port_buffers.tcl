# input port buffers beside their pins, kept there through every repair
# Global placement puts a port's buffer next to its loads, which can leave tens of microns of wire
# between the pin and the buffer. A Liberty model of the block can only give that wire as pin
# capacitance, and then reads the input's hold several picoseconds looser than the block, so every
# input buffer goes to the core row next to its pin, and detailed placement legalizes it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# test_mode is held by case analysis in both modes, so it keeps its fanout as synthesis left it
set clock_ports { core_clk ts_clk }
set skipped_ports [concat $clock_ports test_mode]
set supply [list [$block findNet VDD] [$block findNet VSS]]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set moved 0
set added {}

foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [lsearch -exact $skipped_ports [$bterm getName]] >= 0 } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set loads [$net getITerms]

  # Timing-driven placement can rebuffer a port or take its buffer out, which left three inputs of run 022
  # driving a register or an inverter tens of microns away. Such a port gets a buffer of its own again.
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set buffer [[lindex $loads 0] getInst]
  } else {
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[llength $added]"]
    set inner [odb::dbNet_create $block "port_buffer_net_[llength $added]"]
    foreach load $loads {
      $load disconnect
      $load connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    [$buffer findITerm VDD] connect [lindex $supply 0]
    [$buffer findITerm VSS] connect [lindex $supply 1]
    lappend added $name
  }

  set box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max($pin_y, [$core yMin]), [$core yMax] - $row_height) }]
  set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # dont_touch keeps the buffer and its wire from the pin through every later repair: no repair resizes,
  # removes or replaces the buffer, or puts a cell between it and the pin
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr moved
}

utl::report "port buffers: $moved input buffers moved beside their pins, [llength $added] of them new ([join $added {, }])"
if { $moved == 0 } {
  error "port buffers: no input port drives a single buffer"
}
