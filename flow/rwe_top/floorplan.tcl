# Top floorplan

# Two rows of four slices around a centre spine. The upper row holds slices 0
# to 3 upright, with their egress pins on the north edge. The lower row holds
# slices 4 to 7 mirrored about the horizontal axis, with their egress pins on
# the south edge. The broadcast, gather and probe pins of both rows face the
# spine, which holds the top logic. APB, clocks and resets enter at the west.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Slice size, from its abstract
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rwe_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  fail "floorplan: [llength $slices] slices, 8 expected"
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Column grid
# Slice origins sit on a 0.432 um grid, a whole number of sites (0.054) and
# of M3 (0.036) and M5 (0.048) tracks, so the slice pins stay on the top's
# tracks. The plain channel between columns is what that grid leaves above
# the slice width, at least 4 um for the two keep-outs and a strap pair.
# The M7 strap pitch divides the column pitch, so the straps cross every
# slice at the same places.
set column_grid 0.432
set column_pitch [snap_up [expr {$slice_width + 4.0}] $column_grid]
set channel_width [expr {$column_pitch - $slice_width}]
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  set ratio [expr {$column_pitch / $pitch}]
  if {$layer eq "M7" && abs($ratio - round($ratio)) > 1e-6} {
    fail "floorplan: the M7 strap pitch $pitch does not divide the column pitch $column_pitch"
  }
}

# Strips around the slices
# The west strip holds the APB slave, the crossing and the reset logic. The
# north and south strips hold the port buffers of the egress pipes, about
# 700 a slice. The spine carries the broadcast bus (512 data bits and 40
# control bits), the gather and probe results and the sequencer: with about
# 1,000 horizontal wires at its busiest point at 60% of the M2, M4 and M6
# tracks, it needs 30 um, rounded to 32.4 um (120 rows).
set west_width $slice_row_x
set east_width [expr {10 * $column_grid}]
set strip_height 5.400
set spine_height 32.400

set die_width [expr {$west_width + 3 * $column_pitch + $slice_width + $east_width}]
set die_height [expr {2 * $strip_height + 2 * $slice_height + $spine_height}]
puts [format "floorplan: top %.3f x %.3f um, channels %.3f um, spine %.2f um" \
  $die_width $die_height $channel_width $spine_height]

# Rows stop two rows short of the north and south edges, which leaves room
# for the pins and for the strap ends above the outer rails.
set pin_clearance 0.540
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $pin_clearance $die_width [expr {$die_height - $pin_clearance}]]
source $platform_dir/openRoad/make_tracks.tcl

# Slices
set lower_y $strip_height
set upper_y [expr {$strip_height + $slice_height + $spine_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_width + $column * $column_pitch}]
  foreach {index y orient} [list $column $upper_y R0 [expr {4 + $column}] $lower_y MX] {
    set inst [$block findInst u_slice$index]
    if {$inst eq "NULL"} {
      fail "floorplan: no instance u_slice$index"
    }
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
  }
}
puts "floorplan: slices placed, lower row mirrored"

# Reserved M6 bands across each slice row
# The slices keep a third of their M6 tracks free in bands centred on their
# mid-height. The top continues the bands through the channels and strips,
# so the bands cross the whole block.
set band_pitch 5.400
set band_width [expr {29 * 0.064}]
set m6 [[ord::get_db_tech] findLayer M6]
set bands 0
foreach row_y [list $lower_y $upper_y] {
  set middle [expr {$row_y + $slice_height / 2}]
  set count [expr {int($slice_height / $band_pitch) + 1}]
  for {set k -$count} {$k <= $count} {incr k} {
    set low [expr {max($row_y, $middle + $k * $band_pitch - $band_width / 2)}]
    set high [expr {min($row_y + $slice_height, $middle + $k * $band_pitch + $band_width / 2)}]
    if {$high - $low > 0.064} {
      odb::dbObstruction_create $block $m6 0 [to_dbu $low] [to_dbu $die_width] [to_dbu $high]
      incr bands
    }
  }
}
puts "floorplan: $bands reserved M6 bands"

# Pins that continue a slice pin
# A top port wired straight to one slice pin sits on the block edge beside
# that slice's outer edge, at the slice pin's x. Egress pins use M5 like the
# slice's. Scan pins of the slice, whose slice pins face the spine, use M7,
# which runs over the slice to the spine.
set north {}
set south {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set slice_pins {}
  set other_pins 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $slice_master} {
      lappend slice_pins $iterm
    } else {
      incr other_pins
    }
  }
  if {[llength $slice_pins] != 1 || $other_pins > 0 || [llength [$net getBTerms]] > 1} {
    lappend west $name
    continue
  }
  set iterm [lindex $slice_pins 0]
  set x [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
  set upper [expr {[[$iterm getInst] getOrient] eq "R0"}]
  set layer [expr {[string match scan_* $name] ? "M7" : "M5"}]
  lappend [expr {$upper ? "north" : "south"}] [list $name $x $layer]
}

# Place edge pins at given x on a layer's tracks
proc place_at_x {pins edge} {
  global block dbu die_height
  set length 0.240
  set y [expr {$edge eq "north" ? $die_height - $length / 2 : $length / 2}]
  set taken {}
  foreach entry [lsort -real -index 1 $pins] {
    lassign $entry name x layer
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set xs [$grid getGridX]
    set offset [expr {[lindex $xs 0] / double($dbu)}]
    set pitch [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}]
    set track [expr {round(($x - $offset) / $pitch)}]
    while {[dict exists $taken $layer,$track]} {
      incr track
    }
    dict set taken $layer,$track 1
    place_pin -pin_name $name -layer $layer -location [list [expr {$offset + $track * $pitch}] $y] \
      -pin_size [list [expr {$layer eq "M7" ? 0.032 : 0.024}] $length] -force_to_die_boundary
  }
  puts "pins: [llength $pins] on the $edge edge"
}
place_at_x $north north
place_at_x $south south

# West edge: clocks and resets in the middle, APB above, scan below
set clocks {}
set apb {}
set scan {}
foreach name $west {
  if {[string match apb_* $name]} {
    lappend apb $name
  } elseif {[string match scan_* $name]} {
    lappend scan $name
  } else {
    lappend clocks $name
  }
}
set middle [expr {$die_height / 2}]
set pitch 0.192
set y [expr {$middle - $pitch * [llength $clocks] / 2}]
foreach name [concat [lsort -dictionary $scan] [lsort -dictionary $clocks] [lsort -dictionary $apb]] {
  lappend west_order $name
}
set y [expr {$middle - $pitch * ([llength $scan] + [llength $clocks] / 2)}]
foreach name $west_order {
  place_pin -pin_name $name -layer M4 -location [list 0.12 $y] -pin_size {0.240 0.024} \
    -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
puts "pins: [llength $west_order] on the west edge (M4)"

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  fail "floorplan: unplaced pins [lrange $unplaced 0 9]"
}

# One tie cell for each constant load
# Shared tie cells drove long nets in run top-r5: the slices' cfg_shard_id
# pins, the set and reset pins of the reset synchronizers and the clock
# gates' test enables read up to 1.09 ns of slew at SS. Each load now gets a
# tie of its own, which placement puts beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}
# The new ties stand where their loads were in the netlist, most of them
# unplaced at the origin: leave them to global placement like the other cells.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}
