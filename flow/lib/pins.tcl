# Edge pin placement

# Bits of a bus in index order
proc bus_pins {block bus} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
      lappend pins [list $index [$bterm getName]]
    } elseif {[$bterm getName] eq $bus} {
      lappend pins [list 0 $bus]
    }
  }
  set names {}
  foreach pin [lsort -integer -index 0 $pins] {
    lappend names [lindex $pin 1]
  }
  return $names
}

# Place pins on a north or south edge
# Each entry of wanted is {pin x}. Pins keep the order of their wanted x and
# are pushed apart to pitch on the layer's tracks, inside the edge from low to high.
# A pin is as wide as the layer's wire: M3 allows only rectangles of the
# widths in its width table, so a 0.024 um pin joined by a 0.018 um wire gave
# the detailed router about 2,000 markers it could not remove (run slice-r3).
proc place_edge_pins {edge layer wanted pitch low high {length 0.240}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set track_xs [$grid getGridX]
  set track_offset [expr {[lindex $track_xs 0] / double($dbu)}]
  set track_pitch [expr {([lindex $track_xs 1] - [lindex $track_xs 0]) / double($dbu)}]
  set die [$block getDieArea]
  if {$edge eq "north"} {
    set y [expr {[$die yMax] / double($dbu) - $length / 2}]
  } else {
    set y [expr {[$die yMin] / double($dbu) + $length / 2}]
  }

  set count [llength $wanted]
  if {$count * $pitch > $high - $low} {
    fail "pins: $count pins do not fit on the $edge edge from $low to $high"
  }

  # Order by wanted x, then push apart from the west and pull back from the east
  set wanted [lsort -real -index 1 $wanted]
  set xs {}
  set previous [expr {$low - $pitch}]
  foreach entry $wanted {
    set x [expr {max([lindex $entry 1], $previous + $pitch)}]
    lappend xs $x
    set previous $x
  }
  set next [expr {$high + $pitch}]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set x [expr {min([lindex $xs $i], $next - $pitch)}]
    lset xs $i $x
    set next $x
  }

  # Snap to tracks and place
  set previous -1.0
  foreach entry $wanted x $xs {
    set track [expr {round(($x - $track_offset) / $track_pitch)}]
    set x [expr {$track_offset + $track * $track_pitch}]
    if {$x <= $previous} {
      set x [expr {$previous + $track_pitch}]
    }
    place_pin -pin_name [lindex $entry 0] -layer $layer -location [list $x $y] \
      -pin_size [list $width $length] -force_to_die_boundary
    set previous $x
  }
  puts "pins: [llength $wanted] on the $edge edge ($layer)"
}
