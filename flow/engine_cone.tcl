# engine cells: the engines' registers and the logic that feeds them, which
# keeps no module name
proc bwe_engine_cone {block} {
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_(row|column)_engine\.} [$inst getName]]} {
      lappend queue $inst
    }
  }
  set engine [dict create]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $engine $inst]} {
      continue
    }
    dict set engine $inst 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$driver isOutputSignal] && ![dict exists $engine $source]
            && ![$master isSequential] && ![$master isBlock]} {
          lappend queue $source
        }
      }
    }
  }
  return [dict keys $engine]
}
