# Every gate of the change list is checked and given its spare before the database is edited, so that a
# refused change writes nothing.
proc stop { message } {
  puts "eco: $message"
  exit 1
}

if { [file normalize $::env(RESULTS_DIR)] eq [file normalize [file dirname $::env(ECO_START)]] } {
  stop "the change would overwrite its start, $::env(ECO_START)"
}

# start: the release's routed database, timed as the router sees it
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { $::env(SPARE_REACH) * $dbu }]

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc microns { value } {
  return [format %.1f [expr { double($value) / $::dbu }]]
}

# spare cells by kind, with the centre of each cell and of its cluster
set spares {}
set cluster_boxes {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] } {
    continue
  }
  set box [$inst getBBox]
  if { [dict exists $cluster_boxes $cluster] } {
    lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
    dict set cluster_boxes $cluster [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
  } else {
    dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict lappend spares $kind [list $inst $cluster [centre $box]]
}
if { [dict size $spares] == 0 } {
  stop "the start database $::env(ECO_START) holds no spare cells"
}
set cluster_centres {}
dict for { cluster box } $cluster_boxes {
  lassign $box x0 y0 x1 y1
  dict set cluster_centres $cluster [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
}

proc is_tie_net { net } {
  return [expr { $net ne "NULL" && [regexp {^spare_[0-9]+_tie_[0-9]+$} [$net getName]] }]
}

# A spare flop keeps its clock, scan enable and place in the scan chain, so only its data pin is tied and
# only D and QN take part in a change. QN keeps its scan net, which the change's loads then join.
proc change_pins { inst } {
  set master [$inst getMaster]
  if { [string match SDF* [$master getName]] } {
    return { D QN }
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc is_free { inst } {
  foreach name [change_pins $inst] {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && ![is_tie_net $net] } {
      return 0
    }
    if { [$iterm isOutputSignal] && $net ne "NULL" && ![string match SDF* [[$inst getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

# change list
set gates {}
set moves {}
set stream [open $::env(ECO_FILE)]
set number 0
while { [gets $stream line] >= 0 } {
  incr number
  set text [string trim [regsub {#.*$} $line ""]]
  if { $text eq "" } {
    continue
  }
  set where "line $number, '$text'"
  set words [regexp -all -inline {\S+} $text]
  switch -- [lindex $words 0] {
    gate {
      if { [llength $words] < 4 } {
        stop "$where: a gate needs a name, a function and its pins"
      }
      lassign $words - name function
      set pins {}
      foreach pair [lrange $words 3 end] {
        if { ![regexp {^([A-Za-z0-9]+)=(\S+)$} $pair -> pin net] } {
          stop "$where: '$pair' is not PIN=NET"
        }
        if { [dict exists $pins $pin] } {
          stop "$where: pin $pin is given twice"
        }
        dict set pins $pin $net
      }
      lappend gates [dict create where $where line $number name $name function $function pins $pins]
    }
    move {
      if { [llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst_name pin] } {
        stop "$where: a move reads 'move INSTANCE/PIN NET'"
      }
      lappend moves [dict create where $where inst $inst_name pin $pin net [lindex $words 2]]
    }
    default {
      stop "$where: unknown statement '[lindex $words 0]'"
    }
  }
}
close $stream
if { [llength $gates] + [llength $moves] == 0 } {
  stop "$::env(ECO_FILE) lists no change"
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::block findInst [string map { \[ \\\[ \] \\\] } $name]]
  }
  return $inst
}

proc usable_net { where name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    return
  }
  if { [$net getSigType] ne "SIGNAL" || [is_tie_net $net] } {
    stop "$where: net $name is a supply or a spare tie net"
  }
}

# moves: each pin leaves its net for another, new or existing
set moved_away {}
set moved_in {}
foreach move $moves {
  set where [dict get $move where]
  set inst [find_inst [dict get $move inst]]
  if { $inst eq "NULL" } {
    stop "$where: no instance [dict get $move inst]"
  }
  if { [string match spare_* [$inst getName]] } {
    stop "$where: a spare cell's pins are given by a gate statement"
  }
  set iterm [$inst findITerm [dict get $move pin]]
  if { $iterm eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
    stop "$where: [$inst getName] has no signal pin [dict get $move pin]"
  }
  if { [dict exists $moved_away $iterm] } {
    stop "$where: the pin is moved twice"
  }
  usable_net $where [dict get $move net]
  set old [$iterm getNet]
  dict set moved_away $iterm [expr { $old eq "NULL" ? "" : [$old getName] }]
  dict lappend moved_in [dict get $move net] $iterm
}

# A flop's QN stays on its scan net, so the name that the list gives it stands for that net.
set aliases {}
proc real_name { name } {
  if { [dict exists $::aliases $name] } {
    return [dict get $::aliases $name]
  }
  return $name
}

# pins of a net of the list after the change, gates aside: {driver|load x y}
proc placed_pins { name } {
  set pins {}
  set iterms {}
  set net [$::block findNet [real_name $name]]
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { ![dict exists $::moved_away $iterm] } {
        lappend iterms $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      set role [expr { [$bterm getIoType] eq "INPUT" ? "driver" : "load" }]
      lappend pins [concat $role [centre [$bterm getBBox]]]
    }
  }
  if { [dict exists $::moved_in $name] } {
    lappend iterms {*}[dict get $::moved_in $name]
  }
  foreach iterm $iterms {
    set role [expr { [$iterm isOutputSignal] ? "driver" : "load" }]
    lappend pins [concat $role [centre [$iterm getBBox]]]
  }
  return $pins
}

# Each gate takes the free spare of its function whose cluster centre lies nearest the centre of the pins
# that it will join, those of gates already given a spare included. The reach is measured to the cluster's
# centre, as the spare plan promises it.
set taken {}
set gate_pins {}
set assigned {}
set gate_names {}
foreach gate $gates {
  set where [dict get $gate where]
  set function [dict get $gate function]
  set name [dict get $gate name]
  if { [dict exists $gate_names $name] } {
    stop "$where: gate $name is named twice"
  }
  dict set gate_names $name 1
  set kind [expr { $function eq "DFF" ? "sdfh" : [string tolower $function] }]
  if { ![dict exists $spares $kind] || $kind in { tielo tiehi } } {
    stop "refused $where: no cluster has a spare $function"
  }

  # pins as the spare gives them
  set sample [lindex [dict get $spares $kind] 0 0]
  set wanted [change_pins $sample]
  if { [lsort [dict keys [dict get $gate pins]]] ne [lsort $wanted] } {
    stop "$where: a $function takes exactly the pins $wanted"
  }

  set points {}
  dict for { pin net } [dict get $gate pins] {
    usable_net $where $net
    foreach point [placed_pins $net] {
      lappend points [lrange $point 1 2]
    }
    if { [dict exists $gate_pins $net] } {
      foreach other [dict get $gate_pins $net] {
        lappend points [lrange $other 1 2]
      }
    }
  }
  if { [llength $points] == 0 } {
    stop "$where: none of the gate's nets has a placed pin to measure from"
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set x [expr { $sum_x / [llength $points] }]
  set y [expr { $sum_y / [llength $points] }]

  set best {}
  foreach spare [dict get $spares $kind] {
    lassign $spare inst cluster cell_centre
    if { [dict exists $taken [$inst getName]] || ![is_free $inst] } {
      continue
    }
    lassign [dict get $cluster_centres $cluster] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    set cell_distance [expr { abs([lindex $cell_centre 0] - $x) + abs([lindex $cell_centre 1] - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] ||
         ($distance == [lindex $best 1] && $cell_distance < [lindex $best 2]) } {
      set best [list $inst $distance $cell_distance]
    }
  }
  if { $best eq "" } {
    stop "refused $where: no free spare $function is left"
  }
  lassign $best inst distance
  if { $distance > $reach } {
    stop "refused $where: the nearest free spare $function, [$inst getName], lies [microns $distance] um from the\
      centre ([microns $x], [microns $y]) of the gate's pins, beyond the reach of $::env(SPARE_REACH) um"
  }
  dict set taken [$inst getName] 1
  lappend assigned [list $gate $inst $distance]
  dict for { pin net } [dict get $gate pins] {
    set iterm [$inst findITerm $pin]
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      if { [$block findNet $net] ne "NULL" || [dict exists $gate_pins $net] } {
        stop "$where: QN of a spare flop keeps its scan net, so it takes a new name, not $net"
      }
      dict set aliases $net [[$iterm getNet] getName]
      continue
    }
    set role [expr { [$iterm isOutputSignal] ? "driver" : "load" }]
    dict lappend gate_pins $net [concat $role [centre [$inst getBBox]]]
  }
}

# one driver on each net after the change
set touched {}
foreach name [lsort -unique [concat [dict keys $moved_in] [dict keys $gate_pins] [dict keys $aliases]]] {
  set drivers 0
  set loads 0
  set pins [placed_pins $name]
  if { [dict exists $gate_pins $name] } {
    lappend pins {*}[dict get $gate_pins $name]
  }
  foreach pin $pins {
    if { [lindex $pin 0] eq "driver" } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers != 1 } {
    stop "net $name would have $drivers drivers"
  }
  if { $loads == 0 } {
    puts "eco: note: net $name would have no load"
  }
}

# edits; dont_touch is lifted on each edited cell and net and set again behind it
set lifted {}
proc open_for_edit { object } {
  if { [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::lifted $object
  }
}

proc join_net { iterm name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
    puts "eco: new net $name"
  }
  open_for_edit $net
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    open_for_edit $old
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $name 1
}

# the router as the flow sets it up (FASTROUTE_TCL, pre_grt.tcl and detail_route.tcl)
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 0.15
global_route -start_incremental

set summary {}
foreach entry $assigned {
  lassign $entry gate inst distance
  open_for_edit $inst
  dict for { pin name } [dict get $gate pins] {
    set iterm [$inst findITerm $pin]
    if { [dict exists $aliases $name] && [$iterm isOutputSignal] } {
      dict set touched [real_name $name] 1
      continue
    }
    join_net $iterm [real_name $name]
  }
  lappend summary [format "cell %s %s on %s, its cluster %s um from the centre of its pins (line %d)" \
    [dict get $gate name] [dict get $gate function] [$inst getName] [microns $distance] [dict get $gate line]]
}
foreach move $moves {
  set iterm [[find_inst [dict get $move inst]] findITerm [dict get $move pin]]
  open_for_edit [$iterm getInst]
  join_net $iterm [real_name [dict get $move net]]
}

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if { [info exists ::env(OR_SEED)] && $::env(OR_SEED) ne "" } {
  lappend route_args -or_seed $::env(OR_SEED)
}
foreach { variable option } { VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer } {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend route_args $option $::env($variable)
  }
}
# The router moves wires already in the design to make way, even those named first, so every untouched
# net is held: its wire is set aside and its shapes stand in as special wiring, which the router only
# avoids. The wire is put back after routing, as it was.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net getSigType] in { POWER GROUND } || [dict exists $touched [$net getName]] || $wire eq "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr { [$shape xMin] - [$box xMin] }] [expr { [$shape yMin] - [$box yMin] }] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special]
}
puts "eco: [llength $held] routed nets are held"

detailed_route {*}$route_args

foreach entry $held {
  lassign $entry net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
if { [file exists $drc_report] && [file size $drc_report] > 0 } {
  stop "detailed routing left violations, in $drc_report"
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    stop "net $name has no wire after routing"
  }
}

foreach object $lifted {
  $object setDoNotTouch 1
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# the record: cells used, nets touched, and the points whose slack is compared
set nets [lsort [dict keys $touched]]
lappend summary "nets touched ([llength $nets]): [join $nets { }]"
set stream [open $::env(REPORTS_DIR)/eco_changes.txt w]
foreach line $summary {
  puts "eco: $line"
  puts $stream $line
}
close $stream

set stream [open $::env(REPORTS_DIR)/eco_points.txt w]
foreach name $nets {
  puts $stream [list net $name]
}
foreach move $moves {
  puts $stream [list pin [[[find_inst [dict get $move inst]] findITerm [dict get $move pin]] getName /]]
}
close $stream
