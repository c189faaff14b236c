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
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx[0-9]+_ASAP7_75t_(R|L|SL)$} $name -> edge vt] } {
    if { [regexp {^DFF} $name] } {
      lappend kept [$inst getName]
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

puts "scan: $swapped flops swapped for scan flops"
if { [llength $kept] > 0 } {
  # flops with an asynchronous set or clear have no scan twin and stay off the chains
  puts "scan: [llength $kept] flops without a scan twin stay as they are: [lrange $kept 0 9]"
}
