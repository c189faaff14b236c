foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# abstract: pins on their layers, the M7 straps as supply pins, every used layer closed over the die
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# netlist with supplies, fill and taps, for LVS and power-aware simulation
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)

# shift constraints, with the port budgets resolved against this layout's clock tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SHIFT_SDC)
write_sdc $::env(HANDOFF_SHIFT_SDC_OUT)
