# one macro is moved east by one database unit, off the site grid, and another north by a row, out of the core
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach { name dx dy } [list u_heap.u_l6_odd.u_macro 1 0 u_heap.u_l7_odd.u_macro 0 $row_height] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { $x + $dx }] [expr { $y + $dy }]
  $inst setPlacementStatus FIRM
  puts "case: $name moved to [$inst getLocation]"
}
write_db $::env(CASE_OUT)
