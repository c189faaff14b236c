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

# The input buffers stay beside their pins from here on. dont_touch keeps repair from replacing them but
# not from moving them, and the repair after the tree moved the buffer of hdr_data[207] 51 um (run 023).
set firm 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![$net isDoNotTouch] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if { [$buffer isDoNotTouch] && [string match BUF* [[$buffer getMaster] getName]] } {
      $buffer setPlacementStatus FIRM
      incr firm
    }
  }
}
puts "cts: $firm input buffers held in place"
