# spare cells as the final layout holds them: logic cells whose inputs are tied low by tie cells of their
# own and whose outputs are open, and a spare scan flop with its data pin tied low, clocked with the flop
# it stands before in the scan chain
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc tie_low { block db name } {
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_tie]
  set net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $net
  return $net
}

set cluster 0
foreach next [split $::env(CASE_FLOPS) ","] {
  foreach { kind master } { nand NAND2xp33_ASAP7_75t_R nor NOR2xp33_ASAP7_75t_R inv INVx1_ASAP7_75t_R } {
    set name spare_${kind}_$cluster
    set low [tie_low $block $db $name]
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $low
      }
    }
  }

  # the spare flop takes the scan input of the flop after it
  set after [$block findInst $next]
  set name spare_flop_$cluster
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $name]
  [$flop findITerm D] connect [tie_low $block $db $name]
  foreach pin { CLK SE SI } {
    [$flop findITerm $pin] connect [[$after findITerm $pin] getNet]
  }
  set chain [odb::dbNet_create $block ${name}_qn]
  [$flop findITerm QN] connect $chain
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $chain
  puts "case: $name placed in the scan chain before $next"
  incr cluster
}
write_db $::env(CASE_OUT)
