# Clock tree stage

source flow/lib/stage.tcl
source flow/$::env(LEVEL)/clock.tcl
load_stage 4_place
set block [ord::get_db_block]

# Take the memories off the clock net
# The tree builder would give the memories a tree of their own, clocked well
# apart from the registers, and hold repair would then fill the pin channels.
# They join the register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $memory_clock_pin && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $memory_clocks] memory clock pins set aside"

# Build the tree
# Leaves stay within the fanout limit of 32.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 24 -repair_clock_nets
progress "cts: tree built"

# Hang each memory on the register tree, a few levels above its nearest leaf
# The memories need 50 ps of hold on every input. Clocking them ahead of the
# registers that feed them gives that hold without buffers in the channels,
# and their read paths gain the same time.
proc driver_buffer {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
    continue
  }
  # A leaf drives register and clock gate clock pins
  set sinks 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }

  # Keep leaves of the free-running clock only, never of a gated branch
  set root $inst
  while {[set parent [driver_buffer $root]] ne ""} {
    set root $parent
  }
  if {[[[$root findITerm A] getNet] getName] eq $memory_clock_net} {
    lappend leaves $inst
  }
}
foreach iterm $memory_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "cts: no register tree leaf for [[$iterm getInst] getName]"
  }
  for {set level 0} {$level < $memory_clock_advance} {incr level} {
    set parent [driver_buffer $best]
    if {$parent eq ""} {
      break
    }
    set best $parent
  }
  $iterm connect [[$best findITerm Y] getNet]
  puts "cts: [[$iterm getInst] getName] clocked from [$best getName]"
}

# Time with the built tree
# Port budgets count from the mean register arrival, which the constraints
# find once the tree is marked built.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
detailed_placement

# Repair setup, then hold at both corners
repair_timing -setup
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
progress "cts: timing repaired"

# Legalize the repair buffers
# A failed legalization keeps its database for a look at where cells were left.
if {[catch {detailed_placement -max_displacement {50 10}} message]} {
  save_stage 5_cts_unplaced
  fail "cts: $message"
}
check_placement -verbose
global_connect

save_stage 5_cts

# Reports
estimate_parasitics -placement
report_setup $build_dir/5_cts_timing.rpt
report_hold $build_dir/5_cts_hold.rpt
report_clock $build_dir/5_cts_clock.rpt
report_utilization $build_dir/5_cts_utilization.rpt
