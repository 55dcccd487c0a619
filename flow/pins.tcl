# ports along the edges named in the pin order file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Each edge is a line from its start, with its anchor points and the direction
# that points into the die. notch_south and notch_west are the notch's inner
# edges, which start at the notch corner (W/2, H/2).
set edges [dict create \
  west [list 0 0 0 1 1 0 [dict create bottom 0 centre [expr {$height / 2}] top $height]] \
  south [list 0 0 1 0 0 1 [dict create left 0 centre [expr {$width / 2}] right $width]] \
  notch_south [list [expr {$width / 2}] [expr {$height / 2}] 1 0 0 -1 \
    [dict create corner 0 end [expr {$width / 2}]]] \
  notch_west [list [expr {$width / 2}] [expr {$height / 2}] 0 1 -1 0 \
    [dict create corner 0 end [expr {$height / 2}]]]]

proc bwe_tracks {block layer along_x} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "pins: no tracks on [$layer getName]"
  }
  if {$along_x} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

set order [open $::env(BWE_PIN_ORDER)]
set groups {}
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "edge"} {
    lappend groups [list [lrange $line 1 end] {}]
    continue
  }
  if {![llength $groups]} {
    error "pins: port $line comes before any edge line"
  }
  lset groups end 1 [concat [lindex $groups end 1] [list $line]]
}
close $order

set placed 0
foreach group $groups {
  lassign [lindex $group 0] edge anchor from to
  set layers [lrange [lindex $group 0] 4 end]
  set ports [lindex $group 1]
  if {![dict exists $edges $edge]} {
    error "pins: unknown edge $edge"
  }
  lassign [dict get $edges $edge] x0 y0 dx dy nx ny anchors
  if {![dict exists $anchors $anchor]} {
    error "pins: edge $edge has no anchor $anchor"
  }
  set start [expr {[dict get $anchors $anchor] + $from}]
  set step [expr {($to - $from) / double([llength $ports])}]
  set used {}

  set index 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "pins: $port is not a port of [$block getName]"
    }
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set along [expr {$start + ($index + 0.5) * $step}]
    set x [expr {$x0 + $dx * $along}]
    set y [expr {$y0 + $dy * $along}]

    # nearest free track of the layer along the edge
    set tracks [bwe_tracks $block $layer $dx]
    set target [expr {round(($dx ? $x : $y) * $dbu)}]
    set best ""
    foreach track $tracks {
      if {[dict exists $used $layer_name,$track]} {
        continue
      }
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    dict set used $layer_name,$best 1

    # the pin runs from the edge into the die, half a micron deep
    set wire [expr {[$layer getWidth]}]
    set depth [expr {round(0.5 * $dbu)}]
    if {$dx} {
      set x_min [expr {$best - $wire / 2}]
      set x_max [expr {$x_min + $wire}]
      set y_edge [expr {round($y * $dbu)}]
      set y_min [expr {$ny > 0 ? $y_edge : $y_edge - $depth}]
      set y_max [expr {$y_min + $depth}]
    } else {
      set y_min [expr {$best - $wire / 2}]
      set y_max [expr {$y_min + $wire}]
      set x_edge [expr {round($x * $dbu)}]
      set x_min [expr {$nx > 0 ? $x_edge : $x_edge - $depth}]
      set x_max [expr {$x_min + $depth}]
    }

    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x_min $y_min $x_max $y_max
    $pin setPlacementStatus FIRM
    incr index
    incr placed
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: not in the pin order file: [lrange $missing 0 9]"
}
puts "pins: $placed ports placed from $::env(BWE_PIN_ORDER)"
