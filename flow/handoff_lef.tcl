read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# notch: the floorplan's placement blockage in the north-east corner
set notches {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && ![$blockage isSoft]} {
    lappend notches $box
  }
}
if {[llength $notches] != 1} {
  error "handoff: expected one notch blockage, found [llength $notches]"
}
set notch [lindex $notches 0]
set notch_x [$notch xMin]
set notch_y [$notch yMin]

# The notch's obstructions would make the abstract block every layer over the
# whole die, so this session drops them. The database file is left as it is.
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "handoff: $dropped notch obstructions dropped"

set occupied $::env(HANDOFF_WORK)/bwe_occupied.lef
write_abstract_lef -bloat_occupied_layers $occupied

# The abstract blocks each occupied layer over the bounding box. Its
# obstructions are replaced by the L's two rectangles on the routing layers,
# which leaves the notch free for the decoder.
set stream [open $occupied]
set text [read $stream]
close $stream
set found [regexp -all -indices -inline {\n  OBS\n.*?\n  END\n} $text]
if {[llength $found] != 1} {
  error "handoff: expected one OBS section in $occupied, found [llength $found]"
}
lassign [lindex $found 0] obs_start obs_end
set layers {}
foreach {match name} [regexp -all -inline {LAYER (\S+) ;} [string range $text $obs_start $obs_end]] {
  set layer [$tech findLayer $name]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    lappend layers $name
  }
}
if {![llength $layers]} {
  error "handoff: no routing layer among the abstract's obstructions"
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
set x0 [microns 0]
set y0 [microns 0]
set x1 [microns [expr {[$die xMax] - [$die xMin]}]]
set y1 [microns [expr {[$die yMax] - [$die yMin]}]]
set xn [microns [expr {$notch_x - [$die xMin]}]]
set yn [microns [expr {$notch_y - [$die yMin]}]]

set obs "\n  OBS\n"
foreach name $layers {
  append obs "    LAYER $name ;\n"
  append obs "      RECT $x0 $y0 $x1 $yn ;\n"
  append obs "      RECT $x0 $yn $xn $y1 ;\n"
}
append obs "  END\n"

set stream [open $::env(HANDOFF_LEF) w]
puts -nonewline $stream [string replace $text $obs_start $obs_end $obs]
close $stream
puts "handoff: obstructions on [join $layers {, }] over ($x0 $y0)-($x1 $yn) and ($x0 $yn)-($xn $y1) um"
