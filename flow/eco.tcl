# Timing ECO on the routed block

source flow/lib/stage.tcl
source flow/$::env(LEVEL)/clock.tcl
source flow/repair.tcl

# Setup is repaired to this margin (ps)
set eco_setup_margin 10
# Each round ends in a detailed route, which works through the whole block
# even for a few touched nets, so one round is run.
set eco_rounds 1
load_stage 6_route
set block [ord::get_db_block]

# Extract the routed nets and time on them
# The placement estimate is then named as the source for the nets that the
# repair changes. (Estimating every net first and reading the extracted
# parasitics over it stops the repair with EST-0104.)
# The extraction runs in a session of its own (flow/extract.tcl).
source flow/extract.tcl
proc read_extracted {} {
  extract_apart $::build_dir/6_1_eco.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::build_dir/6_1_eco.spef
  }
  est::set_parasitics_src placement
}
proc reread_extracted {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::build_dir/6_1_eco.spef
  }
  est::set_parasitics_src placement
}
read_extracted
read_budgeted_constraints eco
reread_extracted
report_setup $build_dir/6_1_eco_before_timing.rpt
report_hold $build_dir/6_1_eco_before_hold.rpt

# Figures that decide whether a round gained
proc eco_figures {} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [expr {$slew + $capacitance}]]
}
proc eco_summary {figures} {
  lassign $figures setup hold electrical
  return [format "setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $electrical]
}

# Placement of every instance, to find what a round changes
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# Pins of every signal net, with the master, location and orientation of
# each pin's cell, to find the nets that a round touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # Threshold twins share footprint and pins, so a swap between them
    # leaves the wires valid and does not touch the net.
    regsub {_ASAP7_75t_(R|SL|L)$} [[$inst getMaster] getName] {} footprint
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc routed_signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
proc net_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[routed_signal_net $net]} {
      dict set snapshot [$net getName] [net_signature $net]
    }
  }
  return $snapshot
}
# Remove the wires of the nets that changed since the snapshot; returns how
# many nets are left to route (the changed ones and the new ones)
proc remove_touched_wires {snapshot} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {![routed_signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_signature $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  return $touched
}

# Remove the wires of every signal net on a memory pin; returns their count
proc remove_memory_wires {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [routed_signal_net $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}

# Legalize with every unchanged cell locked, so that only the new and
# resized cells move
# Unlocked, the legalization of slice-e9 moved cells all over the final
# slice (9,188 um of displacement for 36,374 cells, 0.2 um on average), and
# each moved cell's nets lost their wires. Sign-off's ECO practice is to lock
# the unchanged cells around the legalization.
proc legalize_changed {label before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$label: [llength $locked] unchanged cells locked for legalization"
  set status [catch {legalize $label} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error $message
  }
}

# Remove the wires of the nets on the cells beside a changed cell
# A cell's pin access points depend on the cells beside it in its row and the
# rows above and below. In slice-e9, with only the changed cells' nets routed
# again, the detailed route stopped twice on a pin without access point
# (DRT-1231, once on a memory pin and once on a flop's scan input whose
# cells it had not changed), and its last pass left 371 markers, 66 of them
# spacing between a kept net and a supply shape and 71 shorts between a kept
# and a new net (runs/slice-e9.rst). The nets on each cell within this
# distance of a changed cell (um, in x, in its own and the next rows) are
# therefore routed again too. Returns their count.
set eco_neighbour_reach 0.5
proc remove_neighbour_wires {before} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($::eco_neighbour_reach * $dbu)}]
  set row_height [expr {round(0.27 * $dbu)}]
  # Cells by row
  set rows [dict create]
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $inst
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set neighbours [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    foreach dy [list [expr {-$row_height}] 0 $row_height] {
      set y [expr {[$box yMin] + $dy}]
      if {![dict exists $rows $y]} {
        continue
      }
      foreach other [dict get $rows $y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1} {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
  set count 0
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [routed_signal_net $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  puts "eco: [llength $changed] changed cells, [dict size $neighbours] cells beside them"
  return $count
}

set figures [eco_figures]
puts "eco: routed, [eco_summary $figures]"
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lassign $figures setup hold electrical
  if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
    puts "eco: nothing left to repair"
    break
  }

  # Repair on the extracted parasitics
  # Clock drivers whose routed net gives a slow edge are upsized first, then
  # slew, setup and hold are repaired (flow/repair.tcl). The scan enable is
  # free in the flow's constraints, so hold repair sees the shift paths too.
  # The timer keeps the extracted parasitics of each net that the repair
  # leaves alone, and estimates the changed nets from placement. The repair
  # runs outside any global route: an incremental global route opened on the
  # loaded database stopped the setup repair at its first move with GRT-0703
  # (run slice-e3).
  #
  # Only the touched nets are routed again. A net is touched when the set of
  # its pins changes, or when one of its cells is new, resized, moved or
  # turned; their wires are removed, and every other wire stays. The global
  # router then routes exactly the nets without a wire, around the kept
  # wires, and the detailed router follows their guides. The first trial of
  # this order broke 2,966 nets in the detailed route (run slice-e2): that
  # stage extracted the block in the session that then routed it, and the
  # extraction had rewritten every kept wire without the router's patches
  # and extensions
  # (flow/extract.tcl). On a routed copy of the flow's stock example, with 68
  # nets touched, the global router routed those 68 alone, the detailed
  # router ended with no marker, and every other net kept its wire
  # (runs/slice-r11.rst).
  set before [placement_snapshot]
  set nets_before [net_snapshot]
  upsize_slow_clock_drivers eco reread_extracted
  remove_fillers
  repair_routed eco $eco_setup_margin
  legalize_changed eco $before
  check_placement -verbose
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      incr changed
    }
  }
  puts "eco: round $round changed $changed instances"
  puts "eco: round $round, after legalizing, [eco_summary [eco_figures]]"
  recover_setup_in_place eco $eco_setup_margin

  # A threshold swap can take a wider cell of the other threshold (BUFx4 to
  # BUFx4f_ASAP7_75t_SL): on the base slice of run slice-r10 the routing
  # stage's swaps left overlaps, and its placement check stopped with
  # DPL-0033. Overlapping cells are legalized here, before the global route.
  if {[catch {check_placement} message]} {
    puts "eco: threshold swaps left overlapping cells ($message), legalizing them"
    legalize_changed eco $before
    check_placement -verbose
  }
  set touched [remove_touched_wires $nets_before]
  progress "eco: round $round touched $touched nets, whose wires were removed"
  set beside [remove_neighbour_wires $before]
  progress "eco: round $round, $beside nets on the cells beside them to route again"
  # Memory nets are routed again with the touched ones
  # The detailed route of slice-r11's ECO stopped in its third pass with
  # DRT-1231 on two write-data pins of one replica memory, whose nets it had
  # not touched (slice-e8, runs/slice-r11.rst). A retry that then removed the
  # wires of every signal net on a memory pin and routed again met no such
  # stop in the part of its first pass that ran before it was ended. The
  # memory nets therefore lose their wires ahead of the first detailed route
  # here, so that the router takes their pins as new.
  set memory_nets [remove_memory_wires]
  progress "eco: round $round, $memory_nets memory nets to route again"
  route_globally $build_dir/6_1_eco_congestion.rpt
  progress "eco: round $round, global route of the touched and memory nets done"
  # After the global route the timer no longer reads the extracted figures
  # for every net (slice-e9: +19.0 ps before it and -196.5 ps after it, and
  # -103.6 ps on the extraction after the detailed route), so this line is
  # the timer's reading as it stands, not an estimate of the result.
  puts "eco: round $round, as the timer reads it after the global route, [eco_summary [eco_figures]]"
  repair_antennas -iterations 5 -ratio_margin 20
  # Should a pin still have no access point, the nets that the router names
  # lose their wires and the route runs again, twice at most.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $build_dir/6_1_eco_drc.rpt -verbose 1 \
                         -droute_end_iter 10} message]
    set log [utl::teeStringEnd]
    if {$status == 0} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || $pins eq {} || $attempt > 2} {
      error $message
    }
    set named 0
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        error "eco: DRT-1231 names $pin, which the database does not hold"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr named
      }
    }
    if {$named == 0} {
      error "eco: DRT-1231 on pins whose nets hold no wire to remove: $message"
    }
    progress "eco: detailed route stopped (DRT-1231), $named named nets to route again"
    route_globally $build_dir/6_1_eco_congestion_retry$attempt.rpt
  }
  progress "eco: round $round, detailed route done"

  # Fill the rows again, with each threshold's own filler
  set fillers {}
  foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose

  # Time the round on fresh extraction
  read_extracted
  set last $figures
  set figures [eco_figures]
  puts "eco: after round $round, [eco_summary $figures]"
  lassign $last last_setup last_hold last_electrical
  lassign $figures setup hold electrical
  if {min($setup, 0) <= min($last_setup, 0) && min($hold, 0) <= min($last_hold, 0)
      && $electrical >= $last_electrical} {
    puts "eco: round $round gained nothing, no further round"
    break
  }
}

check_antennas -report_file $build_dir/6_1_eco_antenna.rpt
report_hold_buffers
save_stage 6_1_eco_unchecked
check_budget_reference eco
save_stage 6_1_eco

# Reports
report_setup $build_dir/6_1_eco_timing.rpt
report_hold $build_dir/6_1_eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/6_1_eco_electrical.rpt
