# Scan shift is timed as a second mode beside func, so that repairs and reports see its hold checks, such
# as those from the ts_clk ports into core_clk registers that func leaves out as a crossing. set_mode drops
# what the first mode held, so the func constraints are read again into it.
proc time_both_modes { func_sdc shift_sdc slow_libs fast_libs } {
  set_mode func
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]

  read_sdc -mode shift $shift_sdc
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}
