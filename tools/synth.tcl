# gatesyn script: gatesyn tools/synth.tcl, with the inputs in the environment (see tools.mk)
proc words { name } { return [string trim $::env($name)] }

set_thread_count [words SYNTH_THREADS]

# libraries, slow corner, standard cells first so that ps and fF hold
read_liberty -dont_use [words DONT_USE_CELLS] {*}[words SYNTH_LIBS]
read_lef -tech [words TECH_LEF]
read_lef {*}[words SYNTH_LEFS]
flow_source [words SYNTH_WIRE_RC]

# The clock gate wrapper instantiates ICGx1, so that cell is freed from the dont-use list. Clock
# gating stays off, so that no other clock gate is inferred.
unset_dont_use ICGx1_ASAP7_75t_R
set_clock_gating -off

# registers keep their names and polarity, so the scan swap and the equivalence check find them, and every
# macro stays where the text places it
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names -keep_macros

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# design
read_rtl -top [words DESIGN_NAME] -ignore_assertions {*}[words RTL_FILES]
read_sdc -read_dir [file dirname [words SIGNOFF_SDC_HELPER]] [words SDC_FILE]

# Instantiated clock gates stay, also one whose enable is constant. They are found by their GCLK pin,
# because a filter on ref_name also meets the registers, which have no cell before mapping.
set clock_gates [get_cells -quiet -of_objects [get_pins -quiet -hierarchical */GCLK]]
if { [llength $clock_gates] == 0 } {
  error "no instantiated clock gate found"
}
set_dont_touch $clock_gates

synthesize -effort [words SYNTH_EFFORT]

write_netlist [words SYNTH_NETLIST]

set reports [words SYNTH_REPORTS]
file mkdir $reports
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/checks.txt
