# scan chains by location, after the first global placement
global ts_flops registers gated_nets scan_inputs
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# a flop whose data comes from a register of the other clock or from a raw reset is the first stage of a
# synchronizer, or the capture register of a crossing, and no chain may end on one
proc first_stage { inst } {
  global ts_flops registers
  # the output clear's first flop takes a constant, so only its name marks it
  if { [string match *first_stage* [$inst getName]] } {
    return 1
  }
  set own [dict exists $ts_flops [$inst getId]]
  set cell [dict get $registers [$inst getId]]
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] ne "D" } {
      continue
    }
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      if { [get_full_name $start] in $::env(SCAN_ASYNC_INPUTS) } {
        return 1
      }
    }
    foreach start [get_fanin -to $pin -flat -startpoints_only -only_cells] {
      if { [get_full_name $start] eq "" } {
        continue
      }
      set source [sta::sta_to_db_inst $start]
      if { [dict exists $ts_flops [$source getId]] != $own } {
        return 1
      }
    }
  }
  return 0
}

# moves the last flop of an order that is not a synchronizer's first stage to its end
proc end_off_first_stage { order } {
  if { [llength $order] == 0 || ![first_stage [lindex $order end]] } {
    return $order
  }
  for { set i [expr { [llength $order] - 2 }] } { $i >= 0 } { incr i -1 } {
    if { ![first_stage [lindex $order $i]] } {
      return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
  }
  error "scan: every flop of a chain is the first stage of a synchronizer"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the clock gate that drives a flop's clock pin, or nothing for a flop on a free branch
set gated_nets {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    dict set gated_nets [[[$inst findITerm GCLK] getNet] getName] [$inst getName]
  }
}

proc gate_of { inst } {
  global gated_nets
  set net [[$inst findITerm CLK] getNet]
  if { [dict exists $gated_nets [$net getName]] } {
    return [dict get $gated_nets [$net getName]]
  }
  return ""
}

proc scan_input { inst } {
  global scan_inputs
  return [dict get $scan_inputs [$inst getId]]
}

proc scan_output { inst } {
  set output [$inst findITerm QN]
  if { $output eq "NULL" } {
    set output [$inst findITerm Q]
  }
  return $output
}

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# flops by clock; falling-edge flops lead their domain so that no lockup is needed inside it
set registers {}
foreach cell [all_registers -edge_triggered] {
  dict set registers [[sta::sta_to_db_inst $cell] getId] $cell
}
set ts_flops {}
foreach cell [all_registers -edge_triggered -clock ts_clk] {
  dict set ts_flops [[sta::sta_to_db_inst $cell] getId] 1
}
# a flop without a scan twin takes its scan data through the multiplexer of the scan swap
set scan_inputs {}
set ts_list {}
set core_list {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    dict set scan_inputs [$inst getId] [$inst findITerm SI]
  } elseif { [string match DFF* $master] } {
    set mux [$block findInst "[$inst getName]_scan_mux"]
    if { $mux eq "NULL" } {
      error "scan: [$inst getName] has neither a scan twin nor a scan multiplexer"
    }
    dict set scan_inputs [$inst getId] [$mux findITerm B1]
  } else {
    continue
  }
  lassign [centre $inst] x y
  set entry [list $inst $x $y [regexp {^(SDFL|DFFL)} $master]]
  if { [dict exists $ts_flops [$inst getId]] } {
    lappend ts_list $entry
  } else {
    lappend core_list $entry
  }
}
set total [expr { [llength $ts_list] + [llength $core_list] }]
if { $total < $chain_count } {
  error "scan: $total flops for $chain_count chains"
}

# even shares
set sizes {}
for { set k 0 } { $k < $chain_count } { incr k } {
  lappend sizes [expr { $total / $chain_count + ($k < $total % $chain_count) }]
}
set core_list [lsort -integer -index 1 $core_list]

# The ts_clk flops head the chain that the settings name. Taken from their place here, before the pins
# are placed, the chain followed wherever this placement left the domain (chain 3 in one layout, 0 in
# another).
set crossing $::env(SCAN_TS_CHAIN)
if { $crossing < 0 || $crossing >= $chain_count } {
  error "scan: SCAN_TS_CHAIN $crossing is not a chain of 0 to [expr { $chain_count - 1 }]"
}
if { [llength $ts_list] >= [lindex $sizes $crossing] } {
  error "scan: [llength $ts_list] ts_clk flops do not fit one chain of [lindex $sizes $crossing]"
}

# each chain is a strip of the die: north along its west half, back south along its east half
set chains {}
set start 0
for { set k 0 } { $k < $chain_count } { incr k } {
  set count [lindex $sizes $k]
  if { $k == $crossing } {
    set count [expr { $count - [llength $ts_list] }]
  }
  set strip [lrange $core_list $start [expr { $start + $count - 1 }]]
  incr start $count
  set half [expr { [llength $strip] / 2 }]
  set west [lsort -integer -index 2 [lrange $strip 0 [expr { $half - 1 }]]]
  set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [lsort -integer -decreasing -index 3 [concat $west $east]]
  set order [lmap entry $order { lindex $entry 0 }]

  # A hop between flops behind two different clock gates sees the skew and derate of both gated
  # branches, and took three quarters of the hold buffers of release 1.0, so the flops of each gate are
  # gathered where the first of them falls in the chain.
  set gathered {}
  set groups {}
  foreach flop $order {
    dict lappend groups [gate_of $flop] $flop
  }
  foreach flop $order {
    set gate [gate_of $flop]
    if { $gate eq "" } {
      lappend gathered $flop
    } elseif { [dict exists $groups $gate] } {
      lappend gathered {*}[dict get $groups $gate]
      dict unset groups $gate
    }
  }
  set order $gathered

  # the scan output must not hang on a synchronizer's first stage
  lappend chains [end_off_first_stage $order]
}

# the ts_clk flops, ordered south to north and falling edges first
set ts_order [lsort -integer -decreasing -index 3 [lsort -integer -index 2 $ts_list]]
set ts_order [lmap entry $ts_order { lindex $entry 0 }]

# nor may the lockup latch, which the last ts_clk flop drives
set ts_order [end_off_first_stage $ts_order]

# stitching: each flop's QN feeds the next SI, so the chains invert at every stage
set lockups 0
for { set k 0 } { $k < $chain_count } { incr k } {
  set order [lindex $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    error "scan: no port scan_in\[$k\] or scan_out\[$k\]"
  }
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }

  if { $k == $crossing && [llength $ts_order] > 0 } {
    foreach flop $ts_order {
      [scan_input $flop] connect $net
      set net [net_of [scan_output $flop] "scan_chain${k}_[$flop getId]"]
    }
    # a lockup latch, open while ts_clk is low, holds the last ts_clk bit past the core_clk edge
    set last [lindex $ts_order end]
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$k"]
    lassign [centre $last] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block "scan_lockup_${k}_q"]
    [$latch findITerm Q] connect $net
    incr lockups
  }

  foreach flop $order {
    [scan_input $flop] connect $net
    set net [net_of [scan_output $flop] "scan_chain${k}_[$flop getId]"]
  }

  # the scan output leaves its tie cell for the last flop
  set tied [$scan_out getNet]
  $scan_out disconnect
  if { $tied ne "NULL" } {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if { [string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1 } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
}

global_connect

set lengths [lmap order $chains { llength $order }]
set lengths [lreplace $lengths $crossing $crossing [expr { [lindex $lengths $crossing] + [llength $ts_order] }]]
puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latch, [llength $ts_order] ts_clk flops on chain $crossing"
