# Routing stage

source flow/lib/stage.tcl
load_stage 5_cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

# Route globally
# A 30% reserve on every layer leaves the detailed router room around the
# slice's pin channels. The top keeps 15%, and its overflow is left to the
# detailed router: at 30% the global router had not removed it after 44
# extra rounds (run top-r1).
set adjustment [dict get {rwe_slice 0.3 rwe_top 0.15} $::env(LEVEL)]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $adjustment
global_route -congestion_report_file $build_dir/6_congestion.rpt -allow_congestion -verbose
progress "route: global route done"

# Repair antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# Route in detail
detailed_route -output_drc $build_dir/6_route_drc.rpt -verbose 1
progress "route: detailed route done"
save_stage 6_route_unfilled

# Fill the rows, with each threshold's own filler
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check antennas
check_antennas -report_file $build_dir/6_antenna.rpt

save_stage 6_route

# Reports
estimate_parasitics -global_routing
report_setup $build_dir/6_route_timing.rpt
report_hold $build_dir/6_route_hold.rpt
report_utilization $build_dir/6_route_utilization.rpt
