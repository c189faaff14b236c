set cell $::env(READIN_CELL)
set corner $::env(READIN_CORNER)
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# layout views
read_lef $::env(READIN_TECH_LEF)
foreach lef $::env(READIN_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(READIN_BLOCK_LEF)

foreach lib $::env(READIN_LIBS) {
  read_liberty $lib
}
read_liberty $::env(READIN_MODEL)
read_verilog $::env(READIN_TOP)
link_design ${cell}_pair

set instances [get_cells u_port*]
check [expr {[llength $instances] == 2}] "$corner: top links with [llength $instances] instances of $cell"
foreach inst $instances {
  set name [get_full_name $inst]
  set db_inst [[ord::get_db_block] findInst $name]
  check [expr {$db_inst ne "NULL" && [[$db_inst getMaster] getName] eq $cell && [[$db_inst getMaster] isBlock]}] \
    "$corner: $name takes the LEF macro $cell"
  check [expr {[get_name [get_property $inst liberty_cell]] eq $cell}] "$corner: $name takes the timing model $cell"
}
if {$failures} {
  exit 1
}

# The abstract names only layers of the seven-metal stack. The file is read as text too, because the
# reader skips a shape on a layer that the technology lacks.
set master [[ord::get_db] findMaster $cell]
set stream [open $::env(READIN_BLOCK_LEF)]
set named [regexp -all -inline -line {^\s*LAYER (\S+) ;} [read $stream]]
close $stream
set used [lsort -unique [lmap {-> layer} $named { set layer }]]
set foreign [lmap layer $used {
  if {$layer ni {M8 M9 V7 V8} && [[[ord::get_db] getTech] findLayer $layer] ne "NULL"} continue
  set layer
}]
check [expr {[llength $foreign] == 0 && [llength $used] > 0}] \
  "$corner: block LEF names layers $used, all of the seven-metal technology"

# every LEF pin has a model pin of the same direction
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set model_pins {}
set names [lmap pin [get_lib_pins -of_objects [get_property [lindex $instances 0] liberty_cell]] { get_name $pin }]
foreach pin [get_lib_pins -of_objects [get_property [lindex $instances 0] liberty_cell]] {
  set name [get_name $pin]
  # a bus stands in the list beside its bits
  if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
  dict set model_pins $name [get_property $pin direction]
}
set mismatched [lmap {name direction} $lef_pins {
  if {[dict exists $model_pins $name] && [dict get $model_pins $name] eq $direction} continue
  set name
}]
check [expr {[llength $mismatched] == 0 && [dict size $model_pins] == [dict size $lef_pins]}] \
  "$corner: model pins ([dict size $model_pins]) match the LEF pins ([dict size $lef_pins]) by name and direction"
if {[llength $mismatched]} {
  puts "  differ: [lrange $mismatched 0 9]"
}

if {$failures} {
  puts "read-in $corner: $failures failed"
  exit 1
}
puts "read-in $corner: LEF views and model link"
