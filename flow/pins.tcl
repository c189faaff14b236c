# pins by edge, as the data flows: header link west, placement link east, retransmit and credits north, time and test south
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

# the north pins lie east of the heap macros, where the request generator sits next to the heap root;
# a macro against an edge lies within eight rows of it, the most that putting its pins on tracks moves it
set edge_reach [expr { 8 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set heap_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$block getCoreArea] yMax] - [[$inst getBBox] yMax] < $edge_reach } {
    set heap_east [expr { max($heap_east, double([[$inst getBBox] xMax]) / $dbu) }]
  }
}
set north_start [expr { $heap_east + 4 }]
set north_end [expr { $die_width - 4 }]

# the south pins keep clear of the context macros in the memory column
set context_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match fakeram_256x* [[$inst getMaster] getName]] } {
    set context_east [expr { max($context_east, double([[$inst getBBox] xMax]) / $dbu) }]
  }
}
set south_start [expr { $context_east + 4 }]
set south_end [expr { $die_width - 4 }]
set time_start [expr { $south_start + ($south_end - $south_start) / 3 }]
set time_end [expr { $south_start + 2 * ($south_end - $south_start) / 3 }]

proc port_names { patterns } {
  return [lmap port [get_ports $patterns] { get_name $port }]
}

set_io_pin_constraint -region left:2-[expr { $die_height - 2 }] -pin_names [port_names {hdr_valid hdr_data[*] hdr_ready}]
set_io_pin_constraint -region right:2-[expr { $die_height - 2 }] -pin_names [port_names {pl_valid pl_data[*] pl_ready}]
set_io_pin_constraint -region top:$north_start-$north_end -pin_names [port_names {rtx_valid rtx_data[*] rtx_link_up cr_valid}]
set_io_pin_constraint -region bottom:$time_start-$time_end -pin_names [port_names {ts_time[*]}]
set_io_pin_constraint -region bottom:$south_start-$time_start -pin_names [port_names {core_clk ts_clk core_rst_n ts_rst_n scan_en test_mode}]
set_io_pin_constraint -region bottom:$south_start-$south_end -pin_names [port_names {scan_in[*] scan_out[*]}]

# Each pin keeps the place it has in the abstract of releases 1.3 and 1.4, so that the chip's floorplan
# and routes to the block stay as they are. The regions above are where those places were found.
set positions [file join [file dirname [info script]] pin_positions.txt]
set stream [open $positions]
set placed {}
foreach line [split [read $stream] "\n"] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line name layer x y width height
  if { [get_ports -quiet $name] eq "" } {
    error "pins: $name of $positions is no port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set placed $name 1
}
close $stream
foreach port [get_ports *] {
  set name [get_name $port]
  if { ![dict exists $placed $name] && $name ni {VDD VSS} } {
    error "pins: port $name has no place in $positions"
  }
}
puts "pins: [dict size $placed] pins placed as in $positions"
