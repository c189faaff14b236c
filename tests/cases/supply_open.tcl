# the VDD pin of the first scan flop is taken off its net, and a VSS strap is left floating in the south-west
# corner of the margin
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    puts "case: [$inst getName] VDD unconnected"
    break
  }
}

set dbu [$block getDbUnitsPerMicron]
set strap [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $strap [[[ord::get_db] getTech] findLayer M5] \
  [expr { round(0.3 * $dbu) }] [expr { round(0.3 * $dbu) }] [expr { round(0.5 * $dbu) }] [expr { round(0.9 * $dbu) }] STRIPE
puts "case: a floating VSS strap on M5"
write_db $::env(CASE_OUT)
