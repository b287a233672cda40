# Views of the hardened block

source flow/lib/stage.tcl

# Load one corner only
# With two corners loaded, the fast view would get the slow corner's
# clock-to-output delays, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set source_stage $::env(VIEW_STAGE)
set ::timing_view 1
load_stage $source_stage $corner
file mkdir $build_dir/views

# Parasitics of the stage
if {[file exists $build_dir/$source_stage.spef]} {
  read_spef $build_dir/$source_stage.spef
} else {
  estimate_parasitics -placement
}
if {$source_stage ne "4_place"} {
  set_propagated_clock [all_clocks]
}

# Record the registers' mean clock arrival, which the top's tree adds to
# the arrival at the block's clock pin
set channel [open $build_dir/views/${design_name}_$corner.clock w]
puts $channel "clk [mean_clock_arrival clk]"
close $channel
progress "views: mean register arrival [mean_clock_arrival clk] ps at $corner"

# Write the timing view without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design_name}_$corner \
  $build_dir/views/${design_name}_$corner.lib
progress "views: $build_dir/views/${design_name}_$corner.lib"

# Write the abstract once, with the slow view
# Every layer that the block uses is covered, so the top routes over the
# block on M7 only.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
  progress "views: $build_dir/views/$design_name.lef"
}
