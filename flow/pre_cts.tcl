# clock wires are estimated as M5, where the trunks run, instead of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# The tree builder would give the memory macros a tree of their own, clocked well before the registers.
# Their clock pins leave the net here, and the post-tree step hangs them on the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]] } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off their nets"
