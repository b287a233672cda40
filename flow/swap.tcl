# Threshold swaps on the routed block, with no change to the wires
#
# Each RVT cell whose output lies on a path that misses setup on the
# extracted parasitics is replaced by its SLVT twin. The two views differ only in their threshold
# implant layer (RVTN and RVTP against SLVTN and SLVTP in the cell LEFs),
# so the cell keeps its footprint and pins, and the routing stays as it is.
# A cell whose output already holds less than the hold margin is left
# alone, since a faster cell takes hold slack; a round that still leaves
# hold worse than before is undone, and the stage stops there. SLVT data
# cells that miss hold with setup to spare go back to RVT.

source flow/lib/stage.tcl
source flow/$::env(LEVEL)/clock.tcl
source flow/repair.tcl

# Setup is recovered to this margin (ps); hold slack kept at a swapped
# cell's output (ps)
set swap_setup_margin 5
set swap_hold_keep 10
set swap_rounds 8
# Setup slack a cell keeps to go back to RVT for hold (ps)
set swap_setup_spare 40

load_stage $::env(SWAP_SOURCE)
set block [ord::get_db_block]

# The extraction runs in a session of its own (flow/extract.tcl).
source flow/extract.tcl
extract_apart $build_dir/6_2_swap.spef
proc read_swap_spef {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::build_dir/6_2_swap.spef
  }
}
read_swap_spef
read_budgeted_constraints swap
read_swap_spef

proc swap_summary {} {
  return [format "setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
puts "swap: routed, [swap_summary]"

# SLVT twin of an RVT master, or nothing
proc slvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set other [[ord::get_db] findMaster $twin]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]
      || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

# Worst setup and hold slack at a cell's outputs, in seconds
# Pin properties come in the library's time unit (ps), while
# sta::worst_slack_cmd returns seconds, so each slack is converted here.
proc output_slacks {inst} {
  set setup Inf
  set hold Inf
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set setup [expr {min($setup, [sta::time_ui_sta [get_property $pin slack_max]])}]
      set hold [expr {min($hold, [sta::time_ui_sta [get_property $pin slack_min]])}]
    }
  }
  return [list $setup $hold]
}

# Margins in seconds
set margin [expr {$swap_setup_margin * 1e-12}]
set hold_keep [expr {$swap_hold_keep * 1e-12}]
set setup_spare [expr {$swap_setup_spare * 1e-12}]
set total 0
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  if {$setup >= $margin} {
    break
  }
  set swaps {}
  foreach inst [$block getInsts] {
    set twin [slvt_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    lassign [output_slacks $inst] setup_slack hold_slack
    if {$setup_slack < $margin && $hold_slack >= $hold_keep} {
      lappend swaps [list $inst [[$inst getMaster] getName] $twin]
    }
  }
  if {[llength $swaps] == 0} {
    puts "swap: round $round found no cell to swap"
    break
  }
  foreach swap $swaps {
    lassign $swap inst old new
    replace_cell [$inst getName] $new
  }
  read_swap_spef
  set new_hold [sta::worst_slack_cmd min]
  if {$new_hold < min($hold, 0.0)} {
    foreach swap $swaps {
      lassign $swap inst old new
      replace_cell [$inst getName] $old
    }
    read_swap_spef
    puts "swap: round $round undone, it took hold to [format %.1f [expr {$new_hold * 1e12}]] ps"
    break
  }
  incr total [llength $swaps]
  puts "swap: round $round swapped [llength $swaps] cells, [swap_summary]"
}
puts "swap: $total cells swapped to SLVT, [swap_summary]"

# Hold: data cells in SLVT that miss hold, with setup to spare, go back to
# their RVT twins, in one round that is undone if it costs setup
proc rvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_R} twin]} {
    return ""
  }
  set other [[ord::get_db] findMaster $twin]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]
      || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$hold < 0} {
  set swaps {}
  foreach inst [$block getInsts] {
    set twin [rvt_twin [$inst getMaster]]
    if {$twin eq "" || [drives_clock $inst]} {
      continue
    }
    lassign [output_slacks $inst] setup_slack hold_slack
    if {$hold_slack < 0 && $setup_slack > $setup_spare} {
      lappend swaps [list $inst [[$inst getMaster] getName] $twin]
    }
  }
  foreach swap $swaps {
    lassign $swap inst old new
    replace_cell [$inst getName] $new
  }
  read_swap_spef
  if {[sta::worst_slack_cmd max] < min($setup, $margin)} {
    foreach swap $swaps {
      lassign $swap inst old new
      replace_cell [$inst getName] $old
    }
    read_swap_spef
    puts "swap: [llength $swaps] hold swaps undone, they cost setup"
  } else {
    puts "swap: [llength $swaps] cells swapped back to RVT for hold, [swap_summary]"
  }
}

# The footprints and wires are unchanged: the placement check must pass
check_placement -verbose
save_stage 6_2_swap
report_setup $build_dir/6_2_swap_timing.rpt
report_hold $build_dir/6_2_swap_hold.rpt
