# worst setup slack at the slow corner by class of path, on a placed or a routed database
foreach lib $::env(TIMING_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
if { [info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne "" } {
  read_spef $::env(TIMING_SPEF)
} else {
  source $::env(TIMING_RC)
  estimate_parasitics -placement
}

# A path takes the first class whose start or end matches, so the ports come before the units they enter.
set classes {
  scan_en           {scan_en}                                       {}
  ports             {hdr_valid hdr_data* pl_ready}                  {hdr_ready pl_valid pl_data*}
  credit_request    {cr_valid u_reqgen.*}                           {rtx_* u_reqgen.*}
  heap              {u_heap.*}                                      {u_heap.*}
  admission         {u_admission.*}                                 {u_admission.*}
  tables_bitmaps    {u_msg_table.* u_bitmap.*}                      {u_msg_table.* u_bitmap.*}
  ingress_egress    {u_ingress.* u_egress.* u_placer.*}             {u_ingress.* u_egress.* u_placer.*}
}

proc pin_name { pin } {
  return [get_property $pin full_name]
}

proc matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

set limit [expr { [info exists ::env(CLASS_SLACK_LIMIT)] ? $::env(CLASS_SLACK_LIMIT) : 50 }]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
if { [llength $paths] == 0 } {
  puts "path classes: no path within $limit ps of failing"
}

set names {}
foreach { class starts ends } $classes {
  lappend names $class
  set worst($class) ""
  set failing($class) 0
  set near($class) 0
}
set worst(other) ""
set failing(other) 0
set near(other) 0

foreach path $paths {
  set from [pin_name [get_property $path startpoint]]
  set to [pin_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set found other
  foreach { class starts ends } $classes {
    if { [matches $from $starts] || [matches $to $ends] } {
      set found $class
      break
    }
  }
  if { $worst($found) eq "" } {
    set worst($found) $slack
    set example($found) "$from -> $to"
  }
  if { $slack < 0 } {
    incr failing($found)
  }
  incr near($found)
}

puts [format "%-16s %10s %8s %8s  %s" class "worst ps" failing "< $limit" "worst path"]
foreach class [concat $names other] {
  if { $worst($class) eq "" } {
    puts [format "%-16s %10s %8d %8d" $class "> $limit" 0 0]
  } else {
    puts [format "%-16s %10.1f %8d %8d  %s" $class $worst($class) $failing($class) $near($class) $example($class)]
  }
}
report_worst_slack -max -digits 1
report_tns -digits 1
