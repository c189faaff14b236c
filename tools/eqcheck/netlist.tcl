# the netlist of a layout database, and a copy of it without the scan outputs, which the reference lacks
read_db $::env(EQ_ODB)
set block [ord::get_db_block]

# taps, fill and other cells without logic have no Liberty view
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in { CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST } } {
    dict set physical [$master getName] 1
  }
}
set physical [dict keys $physical]

write_verilog -remove_cells $physical $::env(EQ_NETLIST)

foreach bterm [$block getBTerms] {
  if { [string match $::env(EQ_SCAN_OUTPUTS)* [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(EQ_NETLIST_COPY)
