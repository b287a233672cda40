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
# Remove the wires of every signal net; returns their count
proc remove_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[routed_signal_net $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Clock drivers that the round upsized, found by the change of their master
# Called after upsize_slow_clock_drivers and before any other repair, so
# that only clock drivers have changed.
proc upsized_clock_drivers {before} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Legalize with every unchanged cell locked, so that only the new and
# resized cells move
# Unlocked, the legalization of slice-e9 moved cells all over the final
# slice (9,188 um of displacement for 36,374 cells, 0.2 um on average).
# Sign-off's ECO practice is to lock the unchanged cells around the
# legalization.
#
# Upsized clock drivers stay where they are, and the unchanged cells in
# their rows within clock_driver_window um make room instead. In slice-e11
# the legalization moved an upsized broadcast-clock driver 6.2 um
# (clksplit_324732, BUFx8 to BUFx16f), its net was routed anew with 64.9 um
# of M3, and the leaf it drives then read 237 ps of slew and lost 36 ps of
# hold. Should that legalization fail, the drivers move as before.
set clock_driver_window 4.0

# Fit each upsized clock driver where it stands: a driver that now overlaps
# a fixed cell (the row-end taps) is slid along its row by the overlap, in
# whole sites, and one that still overlaps is left free to move. The first
# trial (slice-e12) held six drivers over row-end taps, and the placement
# check stopped the stage (DPL-0033). Returns the drivers to hold.
proc hold_clock_drivers {names} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set held {}
  foreach name $names {
    set inst [$block findInst $name]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
      set box [$inst getBBox]
      set blocker ""
      foreach other [$block getInsts] {
        set type [[$other getMaster] getType]
        if {$other eq $inst || ([$other getPlacementStatus] ni {FIRM FIXED COVER LOCKED}
            && ![string match *WELLTAP* $type] && ![string match ENDCAP* $type]
            && ![[$other getMaster] isBlock])} {
          continue
        }
        set obox [$other getBBox]
        if {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]
            && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
          set blocker $obox
          break
        }
      }
      if {$blocker eq ""} {
        lappend held $name
        break
      }
      lassign [$inst getLocation] x y
      if {[$blocker xMin] > [$box xMin]} {
        set shift [expr {[$blocker xMin] - [$box xMax]}]
      } else {
        set shift [expr {[$blocker xMax] - [$box xMin]}]
      }
      set shift [expr {($shift < 0 ? -1 : 1) * int(ceil(abs($shift) / double($step))) * $step}]
      $inst setLocation [expr {$x + $shift}] $y
    }
    if {$name ni $held} {
      puts "eco: upsized clock driver $name overlaps a fixed cell where it stands, left free"
    }
  }
  return $held
}
proc legalize_changed {label before {pinned {}}} {
  global clock_driver_window
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($clock_driver_window * $dbu)}]
  set pinned [hold_clock_drivers $pinned]
  set windows {}
  foreach name $pinned {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [$box yMin] \
      [expr {[$box xMax] + $margin}] [$box yMax]]
  }
  set locked {}
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {$name in $pinned} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      continue
    }
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      set box [$inst getBBox]
      set beside 0
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set beside 1
          break
        }
      }
      if {$beside} {
        incr freed
        continue
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "$label: [llength $locked] cells locked for legalization, [llength $pinned] of them upsized clock drivers, $freed cells beside those free to move"
  set status [catch {legalize $label} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$status && $pinned ne {} && [catch {check_placement} message]} {
    set status 1
  }
  if {$status && $pinned ne {}} {
    puts "$label: legalization with the clock drivers held failed ($message), legalizing with them free"
    legalize_changed $label $before
    return
  }
  if {$status} {
    error $message
  }
}

# Remove the wires of every signal net that changed since the snapshot;
# returns their names
proc remove_touched_wires {snapshot} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![routed_signal_net $net] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_signature $net]} {
      odb::dbWire_destroy [$net getWire]
      lappend names $name
    }
  }
  return $names
}

# Count the signal nets of two pins or more without a global-route guide
# (on the routed final slice of slice-r11 every such net had one; the 277
# nets without a guide each had a single pin)
proc count_unguided_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[routed_signal_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0} {
      incr count
    }
  }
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

  set before [placement_snapshot]
  set nets_before [net_snapshot]
  upsize_slow_clock_drivers eco reread_extracted
  set clock_drivers [upsized_clock_drivers $before]
  remove_fillers
  repair_routed eco $eco_setup_margin
  legalize_changed eco $before $clock_drivers
  foreach name $clock_drivers {
    set inst [$block findInst $name]
    lassign [lrange [dict get $before $name] 1 2] x0 y0
    lassign [$inst getLocation] x1 y1
    puts [format "eco: upsized clock driver %s moved %.2f um" $name \
      [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
  }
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

  # Route the touched nets globally, then every net in detail on its guide
  # Routing only the touched nets in detail, around the kept wires, stopped
  # in the third pass with DRT-1231 (a pin without access point) in
  # slice-e8, slice-e9 and slice-e10, each time on a pin of a net that the
  # round had not changed, and once after the named net had been routed
  # anew. In the router's source, a later pass takes a pin into a routing
  # window when a kept wire of its net ends on the pin's shape inside the
  # window, and stops when none of the pin's access points, which it
  # computes anew for the changed block, lies in that window. Routing the
  # whole block again from a new global route (slice-e11) gave no such stop
  # but routed the clock nets anew, and lost hold. Here the touched nets
  # lose their wires and are routed globally around the kept ones, which
  # gives them new guides; every other net keeps the guide of the routing
  # stage. Then every signal wire is removed and the detailed router routes
  # the whole block on those guides, so that no kept landing remains and the
  # untouched nets, the clock nets among them, follow their old routes. On a
  # routed copy of this slice, the global router left the guides of the
  # nets that kept their wires in place and gave new ones to the nets
  # without (a scratch trial with 12 nets). Sign-off's ECO notes report this
  # order on a smaller block: slack within 7 ps of the routed one.
  set touched [remove_touched_wires $nets_before]
  progress "eco: round $round touched [llength $touched] nets, whose wires were removed"
  route_globally $build_dir/6_1_eco_congestion.rpt
  progress "eco: round $round, global route of the touched nets done"
  puts "eco: round $round, as the timer reads it after the global route, [eco_summary [eco_figures]]"
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  set unguided [count_unguided_nets]
  if {$unguided > 0} {
    error "eco: $unguided signal nets have no global-route guide"
  }
  set removed [remove_signal_wires]
  progress "eco: round $round, wires of all $removed signal nets removed, their guides kept"
  # The routing stage's ten rounds (flow/route.tcl)
  detailed_route -output_drc $build_dir/6_1_eco_drc.rpt -verbose 1 -droute_end_iter 10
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
