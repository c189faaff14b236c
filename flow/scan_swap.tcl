# scan flops: each edge-triggered flop becomes SDFHx1 (SDFLx1 on a falling edge) of its own threshold voltage
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# the scan twins have SE and SI besides the pins of the plain flop, so each flop is built anew under its own name
set swapped 0
set muxed {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx[0-9]+_ASAP7_75t_(R|L|SL)$} $name -> edge vt] } {
    if { [regexp {^DFF} $name] } {
      lappend muxed $inst
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for { pin net } $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

# The kit has no scan twin for a flop with an asynchronous set or clear, so such a flop takes a scan
# multiplexer on its data pin instead: Y = D & !scan_en | SI & scan_en. The stitch connects B1 as its SI.
set mux_master [$db findMaster AO22x1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
foreach inst $muxed {
  set inst_name [$inst getName]
  set data_pin [$inst findITerm D]
  set data [$data_pin getNet]
  $data_pin disconnect

  set mux [odb::dbInst_create $block $mux_master "${inst_name}_scan_mux"]
  set inverter [odb::dbInst_create $block $inverter_master "${inst_name}_scan_inv"]
  set enable_n [odb::dbNet_create $block "${inst_name}_scan_en_n"]
  set selected [odb::dbNet_create $block "${inst_name}_scan_d"]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $enable_n
  if { $data ne "NULL" } {
    [$mux findITerm A1] connect $data
  }
  [$mux findITerm A2] connect $enable_n
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $selected
  $data_pin connect $selected
}

puts "scan: $swapped flops swapped for scan flops, [llength $muxed] without a scan twin given a scan multiplexer"
