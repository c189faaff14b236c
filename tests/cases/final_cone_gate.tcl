# the gate nearest the data pin of CASE_FLOP that has a twin with the same pins takes the twin's
# function (AND for OR, AO for OA, XNOR for XOR and so on)
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set twins { {^NAND NOR} {^NOR NAND} {^AND OR} {^OR AND} {^XNOR XOR} {^XOR XNOR} {^AO OA} {^OA AO} }

set flop [$block findInst $::env(CASE_FLOP)]
if { $flop == "NULL" } {
  puts "case: no instance $::env(CASE_FLOP)"
  exit 1
}
set queue [list [[$flop findITerm D] getNet]]
set seen {}
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set gate [$iterm getInst]
    set name [[$gate getMaster] getName]
    foreach twin $twins {
      lassign $twin pattern replacement
      if { [regsub $pattern $name $replacement other] } {
        set master [$db findMaster $other]
        if { $master != "NULL" && [$gate swapMaster $master] } {
          puts "case: [$gate getName] changed from $name to $other, in the cone of [$flop getName]"
          write_db $::env(CASE_OUT)
          exit 0
        }
        break
      }
    }
    foreach input [$gate getITerms] {
      if { [$input isInputSignal] } {
        lappend queue [$input getNet]
      }
    }
  }
}
puts "case: no gate with a twin in the cone of [$flop getName]"
exit 1
