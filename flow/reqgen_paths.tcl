# worst setup paths of the credit loop and the check at the slow corner, on the final layout's extracted wires
foreach lib $::env(TIMING_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)

proc cells_of { patterns } {
  set found {}
  foreach pattern $patterns {
    set found [concat $found [get_cells -hierarchical $pattern]]
  }
  return $found
}

# data pins only, so that the scan enable's paths to the scan flops and clock gates stay out
proc data_pins { cells } {
  return [get_pins -of_objects $cells -filter "name == D"]
}

set credit_registers [cells_of {u_reqgen.credit_seen* u_reqgen.link_was_up* u_reqgen.credits_held* u_reqgen.credits\[*}]
set place_registers [data_pins [cells_of {u_reqgen.g_place*.entry* u_reqgen.place_floor* u_reqgen.place_used*}]]
set request_registers [data_pins [cells_of {u_reqgen.rtx_valid* u_reqgen.rtx_data*}]]
set ahead_registers [data_pins [cells_of {u_admission.h5_ahead_*}]]
set credit_port [get_ports cr_valid]
set request_ports [get_ports {rtx_valid rtx_data[*] rtx_link_up}]

foreach { label direction points } [list \
    "credit port to its register (north input budget)" from $credit_port \
    "credit to pop: from the credit registers" from $credit_registers \
    "pop to place: into the places in flight" to $place_registers \
    "check to request: into rtx_valid and rtx_data" to $request_registers \
    "request to port (north output budget)" to $request_ports \
    "reinsert of the check ahead: into the fifth compared key" to $ahead_registers] {
  if { [llength $points] == 0 } {
    error "request generator paths: nothing matches the points of $label"
  }
  puts "request generator paths: $label"
  report_checks -path_delay max -$direction $points -group_path_count 1 -fields { fanout } -digits 1
}
puts "request generator paths: the whole block"
report_checks -path_delay max -group_path_count 1 -digits 1
