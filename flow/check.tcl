# Flow checks on the placed block

source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/$::env(LEVEL)/targets.tcl
load_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_place"}]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0
set run_name $::env(LEVEL)-$::env(VARIANT)

# Read the open items of these checks
# A row keyed LEVEL-VARIANT/check/ITEM in signoff/pending turns that item's
# miss into an open item. A row under which nothing fails is an error.
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp "^${run_name}/check/(\\S+)" $line -> item]} {
      dict set pending $item 0
    }
  }
  close $channel
}

proc check_failed {message {item ""}} {
  global failures pending
  if {$item ne "" && [dict exists $pending $item]} {
    puts "check: OPEN $message (pending)"
    dict set pending $item 1
  } else {
    puts "check: FAIL $message"
    incr failures
  }
}

# Unconstrained endpoints, unclocked registers, loops
# Missing port delays are left to sign-off, because a port may be bounded by
# set_max_delay alone (cfg_shard_id is).
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  check_failed "timing setup is not clean" timing_setup
} else {
  puts "check: timing setup clean"
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  check_failed "placement: $message"
} else {
  puts "check: placement legal"
}

# Memories inside the core, on grid, apart
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    check_failed "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_failed "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    check_failed "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] \
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      check_failed "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "check: [llength $macros] memories checked"

# Supply pins of every instance
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      }
    }
  }
}
if {$open_supplies > 0} {
  check_failed "$open_supplies supply pins unconnected"
} else {
  puts "check: every supply pin connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    check_failed "grid $net: $message"
  }
}

# Utilization as the plan defines it
# Standard-cell area, taps and fill excluded, over the row area left beside
# the macros.
if {[info exists utilization_target]} {
  set target [dict get $utilization_target $::env(VARIANT)]
  set cell_area 0.0
  set row_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set utilization [expr {100.0 * $cell_area / $row_area}]
  if {$utilization > $target} {
    check_failed [format "utilization %.1f%% over the target of %.1f%%" $utilization $target] utilization
  } else {
    puts [format "check: utilization %.1f%% within %.1f%%" $utilization $target]
  }
}

# SLVT share by cell count, taps and fill excluded
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_[vt_tag SLVT] [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 0.0}]
if {$slvt_share > $maximum_slvt_share} {
  check_failed [format "SLVT share %.1f%% (%d of %d cells) over %.1f%%" $slvt_share $slvt_cells $cells \
    $maximum_slvt_share] slvt_share
} else {
  puts [format "check: SLVT share %.1f%% (%d of %d cells) within %.1f%%" $slvt_share $slvt_cells $cells \
    $maximum_slvt_share]
}

# Keep-outs around the memories
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        puts "check: [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 0} {
  check_failed "$intruders cells inside memory keep-outs" keep_outs
} else {
  puts "check: memory keep-outs clear"
}

# Macro orientation
# Every macro has one of the orientations that its pattern allows. Macros
# with pins on a side edge must face a channel with room for their nets,
# never the keep-out gap to a neighbour.
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  foreach {pattern allowed} $macro_orientations {
    if {[regexp $pattern $name]} {
      break
    }
  }
  if {$orient ni $allowed} {
    check_failed "$name is placed $orient, not [join $allowed { or }]" macro_orientation
    continue
  }
  if {[[$macro getMaster] getName] ni $side_pin_macros} {
    continue
  }
  set box [$macro getBBox]
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set pin_x [expr {$pin_x + [lindex [$iterm getAvgXY] 1]}]
      incr pin_count
    }
  }
  set pin_x [expr {$pin_x / $pin_count}]
  set east [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2.0}]
  set room [expr {$east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$east && [$other_box xMin] >= [$box xMax]} {
      set room [expr {min($room, [$other_box xMin] - [$box xMax])}]
    } elseif {!$east && [$other_box xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$other_box xMax])}]
    }
  }
  if {$room < round($minimum_pin_channel * $dbu)} {
    check_failed [format "%s faces %.2f um of channel with its pins" $name [expr {$room / double($dbu)}]] \
      macro_orientation
  }
}
puts "check: macro orientation checked"

# Plain channels between macros side by side
if {[info exists maximum_channel]} {
  set widest 0
  foreach macro $macros {
    set box [$macro getBBox]
    set nearest ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
        }
      }
    }
    if {$nearest ne "" && $nearest > $widest} {
      set widest $nearest
    }
  }
  if {$widest > round($maximum_channel * $dbu)} {
    check_failed [format "a channel of %.3f um, wider than %.1f um" [expr {$widest / double($dbu)}] \
      $maximum_channel] channels
  } else {
    puts [format "check: channels at most %.3f um" [expr {$widest / double($dbu)}]]
  }
}

# Pin sides
set die [$block getDieArea]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" \
    : [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
  set wanted ""
  foreach {pattern edge} $pin_sides {
    if {[regexp $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$side ne $wanted} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "check: $name on the $side edge, wanted $wanted"
    }
  }
}
if {$misplaced > 0} {
  check_failed "$misplaced pins on the wrong edge" pin_sides
} else {
  puts "check: every pin on its edge"
}

# Scan flops and chain count
# Every flop must be a scan flop, and the chains declared in the package must
# hold them at the chain length limit with 10% to spare.
set package [open rtl/common/rwe_pkg.sv]
set package_text [read $package]
close $package
foreach parameter {SLICE_SCAN_CHAINS TOP_SCAN_CHAINS} {
  if {![regexp "$parameter = (\\d+);" $package_text -> count]} {
    fail "chains: no $parameter in rwe_pkg"
  }
  dict set chain_counts $parameter $count
}
dict set chain_counts ALL_SCAN_CHAINS [expr {8 * [dict get $chain_counts SLICE_SCAN_CHAINS]
                                             + [dict get $chain_counts TOP_SCAN_CHAINS]}]
set chains [dict get $chain_counts $scan_chain_parameter]
set scan_port_count [dict get $chain_counts $scan_port_parameter]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![string match $unscanned_flops $master]} {
    incr plain_flops
  }
}
set scan_ports [llength [bus_pins $block scan_in]]
if {$plain_flops > 0} {
  check_failed "$plain_flops flops without scan" chains
}
if {$scan_ports != $scan_port_count} {
  check_failed "$scan_ports scan inputs, $scan_port_count expected" chains
}
set longest [expr {int(ceil(double($scan_flops) / $chains))}]
if {$longest * 1.1 > $max_chain_length} {
  check_failed "$scan_flops scan flops in $chains chains leave under 10% margin" chains
} else {
  puts "check: $scan_flops scan flops in $chains chains, at most $longest a chain"
}

# Routing layers and the reserved M6 tracks
if {$max_routing_layer ne $routing_top_target} {
  check_failed "routing up to $max_routing_layer, the target is $routing_top_target" routing_layers
}
if {$reserved_layer ne ""} {
  set layer [$tech findLayer $reserved_layer]
  set grid [$block findTrackGrid $layer]
  set tracks 0
  set reserved 0
  foreach y [$grid getGridY] {
    incr tracks
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && $y >= [$box yMin] && $y <= [$box yMax]} {
        incr reserved
        break
      }
    }
  }
  # A third of the tracks, to the nearest whole track
  set share [expr {double($reserved) / $tracks}]
  if {$reserved < round($tracks / 3.0)} {
    check_failed [format "%d of %d %s tracks reserved (%.1f%%), a third is the target" \
      $reserved $tracks $reserved_layer [expr {100 * $share}]] routing_layers
  } else {
    puts [format "check: %d of %d %s tracks reserved (%.1f%%)" $reserved $tracks $reserved_layer \
      [expr {100 * $share}]]
  }
}

# Stale open items
dict for {item used} $pending {
  if {!$used} {
    check_failed "signoff/pending lists $run_name/check/$item, which passes"
  }
}

if {$failures > 0} {
  fail "$failures flow checks failed"
}
puts "check: all flow checks passed"
