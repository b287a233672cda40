# Timing ECO on the routed block
#
# The routed block is timed on its extracted parasitics, its clock drivers
# are upsized where the routed wire made a clock edge slow, slew, setup and
# hold are repaired, and the block is routed again from a fresh global
# route. An incremental global route over the repair's nets had not ended
# after 20 minutes on 3,130 nets, so every signal net is routed again; the
# detailed route of the whole slice takes about as long as the routing stage.

source flow/lib/stage.tcl
source flow/$::env(LEVEL)/clock.tcl
source flow/repair.tcl

# Setup is repaired to this margin (ps)
set eco_setup_margin 10
load_stage 6_route
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

# Time on extracted parasitics
# The placement estimate is then named as the source for the nets that the
# repair changes. (Estimating every net first and reading the extracted
# parasitics over it stops the repair with EST-0104.)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_1_eco_input.spef
proc read_extracted {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::build_dir/6_1_eco_input.spef
  }
  est::set_parasitics_src placement
}
read_extracted
report_setup $build_dir/6_1_eco_before_timing.rpt
report_hold $build_dir/6_1_eco_before_hold.rpt

# Upsize clock drivers whose routed net gives a slow edge, then repair slew,
# setup and hold on the extracted parasitics (flow/repair.tcl). With the
# extracted parasitics read back after the swaps, the repair ran after them
# without EST-0104 (run slice-e1).
upsize_slow_clock_drivers eco read_extracted
remove_fillers
repair_routed eco $eco_setup_margin

# Legalize the new and resized cells
# Where a cell finds no site within the usual displacement (the final slice
# left some hold buffers without one), the whole legalization runs again
# without a bound.
if {[catch {detailed_placement -max_displacement $legalize_displacement} message]} {
  puts "eco: legalizing again without a displacement bound ($message)"
  detailed_placement
}
check_placement -verbose

# Route every signal net again
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $unrouted nets unrouted"
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
# The routing stage's reserves
dict for {layer adjustment} [dict get {
  rwe_slice {M2 0.3 M3 0.3 M4 0.3 M5 0.1 M6 0.1}
  rwe_top {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
} $::env(LEVEL)] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/6_1_eco_congestion.rpt -allow_congestion -verbose
progress "eco: global route done"
estimate_parasitics -global_routing
puts "eco: global-route estimate, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
detailed_route -output_drc $build_dir/6_1_eco_drc.rpt -verbose 1 -droute_end_iter 10
progress "eco: detailed route done"

# Fill the rows again, with each threshold's own filler
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/6_1_eco_antenna.rpt
save_stage 6_1_eco
