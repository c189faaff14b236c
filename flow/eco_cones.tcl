# Fails if a net that a metal-only change touched lies in the fan-in cone of a register that the sign-off's
# rtl check left to random cycles: the proof of such a register on the start's final netlist then still
# holds for the changed one.
read_db $::env(CONES_ODB)
set block [ord::get_db_block]

set touched {}
foreach name $::env(CONES_TOUCHED) {
  dict set touched $name 1
}
set patterns {}
set stream [open $::env(CONES_POINTS)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^undecided registers (\S+)$} $line -> register] } {
    lappend patterns $register
  }
}
close $stream
if { [llength $patterns] == 0 } {
  puts "FAIL no undecided register in $::env(CONES_POINTS)"
  exit 1
}

# Synthesis may recode a register array's bits, so every netlist register of the same array is taken.
set arrays [lsort -unique [lmap register $patterns { regsub {\[[0-9]+\]$} $register "" }]]
set stack {}
set roots 0
set found_arrays {}
foreach inst [$block getInsts] {
  set plain [regsub {\$.*$} [string map [list "\\" ""] [$inst getName]] ""]
  foreach array $arrays {
    if { [string first "$array\[" $plain] == 0 } {
      set data [$inst findITerm D]
      if { $data ne "NULL" && [$data getNet] ne "NULL" } {
        lappend stack [$data getNet]
        incr roots
        dict set found_arrays $array 1
      }
    }
  }
}
if { [dict size $found_arrays] != [llength $arrays] } {
  puts "FAIL registers of [dict size $found_arrays] of the [llength $arrays] arrays found in $::env(CONES_ODB)"
  exit 1
}

set seen {}
set found {}
while { [llength $stack] > 0 } {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set name [$net getName]
  if { [dict exists $seen $name] } {
    continue
  }
  dict set seen $name 1
  if { [dict exists $touched $name] } {
    lappend found $name
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] || [string match SDF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL" } {
        lappend stack [$input getNet]
      }
    }
  }
}
if { [llength $found] > 0 } {
  puts "FAIL touched nets in the cones of the undecided registers: $found"
  exit 1
}
puts "pass: [llength $patterns] undecided registers, $roots netlist registers of their arrays, [dict size $seen] nets in\
  their cones, none touched by the change"
