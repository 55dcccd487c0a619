# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins come off the clock while the tree
# is built, and cts_done.tcl hangs them on the register tree.
set block [ord::get_db_block]
set ::bwe_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend ::bwe_macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $::bwe_macro_clocks] macro clock pins taken off for the tree"
