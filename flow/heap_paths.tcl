# worst setup paths of the heap at the slow corner, on the final layout's extracted wires
foreach lib $::env(TIMING_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)

# level 5's 32-way reads start at its index register, the macro levels at their read clocks
set level5_index [get_cells -hierarchical {u_heap.g_level\[5\].u_level.stage_index*}]
set level4_index [get_cells -hierarchical {u_heap.g_level\[4\].u_level.stage_index*}]
set level6_read [get_pins -hierarchical {u_heap.u_l6_*.u_macro/rclk}]
set level7_read [get_pins -hierarchical {u_heap.u_l7_*.u_macro/rclk}]

foreach { label from } [list "level 4 index" $level4_index "level 5 index" $level5_index \
    "L6 read" $level6_read "L7 read" $level7_read] {
  if { [llength $from] == 0 } {
    error "heap paths: nothing matches the start points of $label"
  }
  puts "heap paths: $label"
  report_checks -path_delay max -from $from -group_path_count 1 -fields { fanout } -digits 1
}
puts "heap paths: the whole block"
report_checks -path_delay max -group_path_count 1 -digits 1
