# Rewrite slice margins

# Set clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs
# The memories have a typical view only, so their arcs carry 10% each way at every corner.
foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# Limit slew and fanout
set_max_transition 150 [current_design]
set_max_fanout 32 [current_design]
