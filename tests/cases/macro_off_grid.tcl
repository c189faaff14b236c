# one macro is moved east by one database unit, off the site grid, and another north until its top
# edge is a row above the core's, out of the core
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_top [[$block getCoreArea] yMax]
set high [$block findInst u_heap.u_l7_odd.u_macro]
set rise [expr { $core_top + $row_height - [[$high getBBox] yMax] }]
foreach { name dx dy } [list u_heap.u_l6_odd.u_macro 1 0 u_heap.u_l7_odd.u_macro 0 $rise] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { $x + $dx }] [expr { $y + $dy }]
  $inst setPlacementStatus FIRM
  puts "case: $name moved to [$inst getLocation]"
}
write_db $::env(CASE_OUT)
