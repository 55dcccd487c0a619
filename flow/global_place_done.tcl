# engine cells and port registers held by global_place.tcl move again

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr count
  }
}
puts "global placement: $count held cells released"
source $::env(BWE_FLOW)/scan_stitch.tcl
