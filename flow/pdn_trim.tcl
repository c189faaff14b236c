# The derivative's extra M6 straps stop at PDN_M6_TRIM_X. East of it the heap's macros leave M6 as the only
# horizontal layer over them, and a full second set of straps there crowded the wires to the north pins.
# Every other strap of each rail keeps the full width, so the east keeps the base's strap density.
proc via_layers { sbox } {
  set via [$sbox getTechVia]
  if { $via eq "NULL" } {
    set via [$sbox getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc trim_m6_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trim_x [expr { round($::env(PDN_M6_TRIM_X) * $dbu) }]
  set m6 [[ord::get_db_tech] findLayer M6]

  set trimmed 0
  set removed 0
  foreach net_name { VDD VSS } {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] && [$sbox getTechLayer] eq $m6 } {
          dict lappend straps [$sbox yMin] $sbox
        }
      }
    }

    # every second strap of each rail, counted from the south
    set index 0
    foreach y_min [lsort -integer [dict keys $straps]] {
      incr index
      if { $index % 2 == 1 } {
        continue
      }
      foreach sbox [dict get $straps $y_min] {
        if { [$sbox xMax] <= $trim_x } {
          continue
        }
        set y_max [$sbox yMax]
        set swire [$sbox getSWire]
        if { [$sbox xMin] < $trim_x } {
          odb::dbSBox_create $swire $m6 [$sbox xMin] $y_min $trim_x $y_max [$sbox getWireShapeType]
        }
        odb::dbSBox_destroy $sbox
        incr trimmed

        # vias up to M7 and down to M5 on the removed part
        foreach via_box [$swire getWires] {
          if { ![$via_box isVia] || [$via_box xMax] <= $trim_x } {
            continue
          }
          if { [$via_box yMin] < $y_min || [$via_box yMax] > $y_max } {
            continue
          }
          if { "M6" in [via_layers $via_box] } {
            odb::dbSBox_destroy $via_box
            incr removed
          }
        }
      }
    }
  }
  puts "pdn: $trimmed M6 straps cut at x [expr { double($trim_x) / $dbu }] um, $removed vias east of it removed"
}

trim_m6_straps

source [file join [file dirname [info script]] spares.tcl]
