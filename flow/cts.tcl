# Clock tree stage

if {[info procs load_stage] eq ""} { source flow/lib/stage.tcl }
source flow/lib/clock.tcl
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
# Leaves stay within the fanout limit of 32, and within the level's cluster
# diameter where it sets one.
estimate_parasitics -placement
set cluster_args {}
if {[info exists clock_cluster_diameter]} {
  set cluster_args [list -sink_clustering_max_diameter $clock_cluster_diameter]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 24 {*}$cluster_args -repair_clock_nets
progress "cts: tree built"

# Time with the built tree
set_propagated_clock [all_clocks]
set root_net [$block findNet $memory_clock_net]

set report [open $build_dir/5_cts_branches.rpt w]
puts $report "Branches as built, slow corner, placement parasitics"
clock_update
clock_branch_report $root_net $report

# Split the tree's long nets, where the level sets a span
if {[info exists clock_split_span]} {
  clock_split_long_nets $clock_split_buffer $clock_split_span
}

# Balance the branches, then the leaves
# The tree builder hangs the clock gates on a tree of their own and builds
# each gated branch apart. Its branches' means came within 20 ps of one
# another, but single registers on the root net and leaves on the edge of a
# branch came 50 to 200 ps early (run slice-c5). Delay chains ahead of the
# early branches, and then ahead of the early leaves, bring each near a goal
# near the latest.
clock_balance_groups branch $root_net $clock_delay_buffer $clock_balance_quantile
set target [clock_balance_groups leaf $root_net $clock_delay_buffer $clock_balance_quantile]
progress [format "cts: branches balanced at %.1f ps" [expr {$target * 1e12}]]

# Clock the macros
if {$memory_clock_mode eq "drivers"} {
  # Give each memory a driver of its own, clocked a little ahead of the registers
  # A memory clock pin loads a leaf as much as 50 register pins, so a shared
  # leaf broke the clock slew limit (run slice-r1). Clocking the memories
  # ahead gives their inputs' hold time without buffers in the pin channels,
  # and their read paths the same time.
  clock_drive_macros $memory_clocks $root_net $memory_clock_driver $clock_delay_buffer \
    [expr {$target - $memory_clock_advance * 1e-12}]
} else {
  # Give the blocks a spine of their own from the clock port
  # The tree builder stops on a second call for the blocks alone (CTS-0065),
  # so the spine is built here.
  set port_iterms {}
  foreach iterm [$root_net getITerms] {
    lappend port_iterms $iterm
  }
  set block_root [clock_spine $root_net $memory_clocks $spine_repeater $spine_driver \
    $clock_delay_buffer $spine_pitch $column_width]

  # Feed the register tree from the spine
  # Fed from the clock port, through a chain of wire buffers to its root and
  # a common delay chain, the register tree's latency fell from 748 ps at SS
  # to 396 ps at FF, by 0.53, while the blocks' registers, behind the spine's
  # long wires, fell from 748 to 519 ps, by 0.69: the top's registers came
  # 123 ps ahead of the blocks' at FF, and hold repair at FF added 2,923
  # buffers on the paths into the blocks (run top-c2). The register tree now
  # hangs on a driver of its own beside the column driver nearest to it, on
  # that driver's input, so that the two share the spine and its balance
  # chain.
  set tap [clock_register_tap $port_iterms $memory_clocks $spine_driver]
  clock_update
  set block_arrivals {}
  foreach iterm $memory_clocks {
    lappend block_arrivals [clock_arrival $iterm]
  }
  set block_mean [clock_mean $block_arrivals]
  set goal [expr {$block_mean + $block_clock_latency * 1e-12}]
  set top_mean [clock_register_mean [clock_out_iterm $tap]]
  set count [expr {int(round(($goal - $top_mean) / $::clock_step))}]
  puts [format "cts: blocks' pins at %.1f ps, their registers at %.1f ps, the top's at %.1f ps, %d delay buffers" \
    [expr {$block_mean * 1e12}] [expr {$goal * 1e12}] [expr {$top_mean * 1e12}] $count]

  # Delay the register tree, or every column, by a chain of its own
  if {$count > 0} {
    for {set i 0} {$i < $count} {incr i} {
      clock_insert_ahead [$tap findITerm A] $clock_delay_buffer clkcommon
    }
  } elseif {$count < 0} {
    foreach driver [clock_column_drivers $memory_clocks] {
      for {set i 0} {$i < -$count} {incr i} {
        clock_insert_ahead [$driver findITerm A] $clock_delay_buffer clkcommon
      }
    }
  }
  clock_update
  set block_arrivals {}
  foreach iterm $memory_clocks {
    lappend block_arrivals [clock_arrival $iterm]
  }
  puts [format "cts: after the chain, blocks' registers at %.1f ps, the top's at %.1f ps" \
    [expr {([clock_mean $block_arrivals] + $block_clock_latency * 1e-12) * 1e12}] \
    [expr {[clock_register_mean [clock_out_iterm $tap]] * 1e12}]]
}

puts $report "\nBranches balanced, slow corner, placement parasitics"
clock_update
clock_branch_report $root_net $report
foreach iterm $memory_clocks {
  puts $report [format "memory %-50s %6.1f ps" [clock_pin_name $iterm] [expr {[clock_arrival $iterm] * 1e12}]]
}
close $report
detailed_placement
save_stage 5_1_cts_tree

# Read the port budgets on the balanced tree
estimate_parasitics -placement
read_budgeted_constraints cts

# Repair setup, then hold at both corners, in two rounds
# Hold repair may use the kit's delay cells, which the synthesis list bars,
# for fewer cells at the south edge where the slice's inputs enter. The
# first round's buffers crowd that edge, and legalizing them moves them up to
# 30 um, so a second round mends what the moves broke (run slice-c6: -24 ps
# of setup and hold after the first round, -4 ps and +4.5 ps after the second).
unset_dont_use $hold_cells
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup
  # Hold repair stops at its buffer limit with an error (RSZ-0060), which
  # leaves its buffers in; the rest stays open for the sign-off run to report.
  if {$repair_hold && [catch {repair_timing -hold -hold_margin $hold_margin \
                               -max_buffer_percent $hold_buffer_percent} message]} {
    puts "cts: hold repair stopped: $message"
  }
  progress "cts: timing repaired, round $round"

  # Keep a failed legalization's database for a look at the cells left out
  if {[catch {detailed_placement -max_displacement $legalize_displacement} message]} {
    save_stage 5_cts_unplaced
    fail "cts: $message"
  }
}
set_dont_use $hold_cells
check_placement -verbose
global_connect
estimate_parasitics -placement
check_budget_reference cts
report_hold_buffers

save_stage 5_cts

# Reports
estimate_parasitics -placement
report_setup $build_dir/5_cts_timing.rpt
report_hold $build_dir/5_cts_hold.rpt
report_clock $build_dir/5_cts_clock.rpt
report_utilization $build_dir/5_cts_utilization.rpt
