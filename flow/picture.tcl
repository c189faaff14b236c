# picture of a placed DEF, without the power grid, which would cover the cells
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
set resolution 0.1
if { [info exists ::env(PICTURE_RESOLUTION)] } {
  set resolution $::env(PICTURE_RESOLUTION)
}

if { ![info exists ::env(PICTURE_MACRO_NAMES)] } {
  save_image -resolution $resolution $::env(PICTURE_PNG)
} else {
  # signal pin layers only, and each macro named by the wrapper that holds it
  if { ![gui::enabled] } {
    error "picture: macro names are drawn only by the GUI, run openroad with -gui"
  }
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  gui::set_display_controls "Layers/*" visible false
  foreach layer [lsort -unique $pin_layers] {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Misc/Instances/Names" visible false

  # instances to stand out, such as the spare cells, over the cells alone, where the macros are dark
  set label_color black
  if { [info exists ::env(PICTURE_HIGHLIGHT)] } {
    set label_color white
    gui::set_display_controls "Layers/*" visible false
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
    }
    if { [info exists ::env(PICTURE_NETS)] } {
      foreach name $::env(PICTURE_NETS) {
        select -type Net -name $name -highlight 1
      }
    }
    gui::clear_selections
  }

  set dbu [$block getDbUnitsPerMicron]
  set size 10
  if { [info exists ::env(PICTURE_LABEL_SIZE)] } {
    set size $::env(PICTURE_LABEL_SIZE)
  }
  set line [expr { 1.5 * $size * $resolution }]
  set named 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [regsub {\.u_macro$} [$inst getName] ""]
    set split [string last . $name]
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    add_label -position [list $x [expr { $y + $line / 2 }]] -anchor center -color $label_color -size $size \
      [string range $name 0 $split]
    add_label -position [list $x [expr { $y - $line / 2 }]] -anchor center -color $label_color -size $size \
      [string range $name [expr { $split + 1 }] end]
    incr named
  }
  if { $named == 0 } {
    error "picture: no macro found in $::env(PICTURE_DEF)"
  }

  # the pin markers stand outside the die, so the picture keeps a margin around it
  set die [$block getDieArea]
  set margin [expr { 0.04 * max([$die dx], [$die dy]) / $dbu }]
  set area [list [expr { [$die xMin] / $dbu - $margin }] [expr { [$die yMin] / $dbu - $margin }] \
    [expr { [$die xMax] / $dbu + $margin }] [expr { [$die yMax] / $dbu + $margin }]]
  if { [info exists ::env(PICTURE_AREA)] } {
    set area $::env(PICTURE_AREA)
  }
  save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
}
