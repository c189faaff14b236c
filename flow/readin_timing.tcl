set cell $::env(READIN_CELL)
set corner $::env(READIN_CORNER)

# the model may read tighter than the block by up to the first figure, and looser by at most the second
set tighter $::env(READIN_TIGHTER)
set looser $::env(READIN_LOOSER)
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

foreach lib $::env(READIN_LIBS) {
  read_liberty $lib
}
read_liberty $::env(READIN_MODEL)
read_verilog $::env(READIN_TOP)
link_design ${cell}_pair

# figures of the block's own timing at this corner
set figures [open $::env(READIN_FIGURES)]
set flat {}
set reference {}
while {[gets $figures line] >= 0} {
  switch [lindex $line 0] {
    reference {
      dict set reference [lindex $line 1] [lrange $line 3 4]
    }
    port {
      dict set flat [lindex $line 1] [lrange $line 2 4]
    }
  }
}
close $figures
check [expr {[dict exists $reference core_clk] && [dict exists $reference ts_clk] && [dict size $flat] > 0}] \
  "$corner: block figures hold the reference arrivals and [dict size $flat] ports"
if {$failures} {
  exit 1
}

# top constraints: each instance gets its own clock ports, as from its own branch of the chip tree
create_clock -name core_clk -period 1052 [get_ports port*_core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name ts_clk -period 3200 [get_ports port*_ts_clk]
set_clock_uncertainty -setup 95 [get_clocks ts_clk]
set_clock_uncertainty -hold 8 [get_clocks ts_clk]
set_propagated_clock [all_clocks]

# the clocks are asynchronous, and their crossings inside the block are bounded as in its own constraints
set_max_delay 1052 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_max_delay 1052 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]

# The models' delay arcs carry no on-chip variation, while their setup and hold values include the
# block's own. The top derates the instances like any other cell.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {port*_core_clk port*_ts_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_case_analysis 0 [get_ports port*_test_mode]

# The budgets count from the mean clock arrival inside the block, while the clock here stands at the
# block's pin. So the reference register's arrival goes onto every input delay and off every output
# delay, late for setup and early for hold.
set budgets {
  hdr_valid core_clk 475 hdr_data core_clk 475 hdr_ready core_clk 475
  pl_valid core_clk 475 pl_data core_clk 475 pl_ready core_clk 475
  rtx_valid core_clk 685 rtx_data core_clk 685 rtx_link_up core_clk 685 cr_valid core_clk 685
  ts_time ts_clk 1600
}
foreach {base clock budget} $budgets {
  lassign [dict get $reference $clock] late early
  set ports [get_ports port*_$base*]
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
    set_input_delay -clock $clock -min $early $ports
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
    set_output_delay -clock $clock -min [expr {-$early}] $ports
  }
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# each budgeted pin of each instance, against its budget and against the block's own timing
set compared 0
set unconnected 0
set worst_setup {}
set worst_hold {}
set tightest {0 {}}
set loosest {0 {}}
set table [open $::env(READIN_TABLE) w]
puts $table "pin setup_model setup_block hold_model hold_block"
foreach {base clock budget} $budgets {
  foreach name [lsort -dictionary [dict keys $flat]] {
    if {![regexp "^${base}(\\\[\\d+\\\])?$" $name]} continue
    lassign [dict get $flat $name] direction flat_setup flat_hold
    foreach instance {port0 port1} {
      set port [get_ports ${instance}_$name]
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
      if {$flat_setup eq "none"} {
        # a pin with no path inside the block must have no arc in the model
        if {$setup ne "INF" || $hold ne "INF"} {
          check 0 "$corner: ${instance}_$name has no path in the block, but the model times it (setup $setup, hold $hold)"
        }
        incr unconnected
        continue
      }
      set timed [lmap value [list $setup $hold $flat_setup $flat_hold] { string is double -strict $value }]
      if {0 in $timed} {
        check 0 "$corner: ${instance}_$name is timed (model $setup, $hold; block $flat_setup, $flat_hold)"
        continue
      }
      if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
        set worst_setup [list $setup ${instance}_$name]
      }
      if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
        set worst_hold [list $hold ${instance}_$name]
      }
      foreach {model block kind} [list $setup $flat_setup setup $hold $flat_hold hold] {
        set difference [expr {$model - $block}]
        set text "$kind of ${instance}_$name: model $model, block $block"
        if {$difference < [lindex $tightest 0]} {
          set tightest [list $difference $text]
        }
        if {$difference > [lindex $loosest 0]} {
          set loosest [list $difference $text]
        }
        if {$difference < -$tighter || $difference > $looser} {
          check 0 "$corner: $kind slack of ${instance}_$name from the model $model, from the block $block"
        }
      }
      if {$instance eq "port0"} {
        puts $table [format "%s %.2f %.2f %.2f %.2f" $name $setup $flat_setup $hold $flat_hold]
      }
      incr compared
    }
  }
}
close $table

check [expr {$compared > 0}] "$corner: $compared pins timed against their budgets, $unconnected without a path"
if {$compared > 0} {
  check [expr {[lindex $worst_setup 0] >= 0}] "$corner: worst setup slack at a budget [format %.2f [lindex $worst_setup 0]] ps ([lindex $worst_setup 1])"
  check [expr {[lindex $worst_hold 0] >= 0}] "$corner: worst hold slack at a budget [format %.2f [lindex $worst_hold 0]] ps ([lindex $worst_hold 1])"
  check [expr {[lindex $tightest 0] >= -$tighter}] \
    "$corner: model at most $tighter ps tighter than the block, tightest [format %.2f [lindex $tightest 0]] ps ([lindex $tightest 1])"
  check [expr {[lindex $loosest 0] <= $looser}] \
    "$corner: model at most $looser ps looser than the block, loosest [format %.2f [lindex $loosest 0]] ps ([lindex $loosest 1])"
}

if {$failures} {
  puts "read-in $corner: $failures failed"
  exit 1
}
puts "read-in $corner: all passed"
