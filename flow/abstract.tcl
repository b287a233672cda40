# Views of the hardened block

source flow/lib/stage.tcl

# Load one corner only
# With two corners loaded, the fast view would get the slow corner's
# clock-to-output delays, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set source_stage $::env(VIEW_STAGE)
set ::timing_view 1
load_stage $source_stage $corner
set view_dir $build_dir/$::env(VIEW_DIR)
file mkdir $view_dir

# Replace a view only when its content changed
# The top's stages follow the views' dates, so an unchanged view keeps its own.
proc publish {path} {
  if {[file exists $path] && [exec cat $path.new] eq [exec cat $path]} {
    file delete $path.new
  } else {
    file rename -force $path.new $path
  }
}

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
# The mean is read from the timer's arrivals, so they are brought up to date
# first: without that it read 206 ps for 335 ps on the slice's tree.
report_worst_slack -max > /dev/null
set channel [open $view_dir/${design_name}_$corner.clock.new w]
puts $channel "clk [mean_clock_arrival clk]"
close $channel
publish $view_dir/${design_name}_$corner.clock
progress "views: mean register arrival [mean_clock_arrival clk] ps at $corner"

# Write the timing view without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design_name}_$corner \
  $view_dir/${design_name}_$corner.lib.new
publish $view_dir/${design_name}_$corner.lib
progress "views: $view_dir/${design_name}_$corner.lib"

# Write the abstract once, with the slow view
# Every layer that the block uses is covered, so the top routes over the
# block on M7 only.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef.new
  publish $view_dir/$design_name.lef
  progress "views: $view_dir/$design_name.lef"
}
