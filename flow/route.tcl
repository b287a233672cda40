# Routing stage

source flow/lib/stage.tcl
source flow/$::env(LEVEL)/clock.tcl
source flow/repair.tcl
load_stage 5_cts

# Route globally (flow/repair.tcl)
route_globally $build_dir/6_congestion.rpt
progress "route: global route done"
estimate_parasitics -global_routing
read_budgeted_constraints route
estimate_parasitics -global_routing
puts "route: global-route estimate before repair, [slack_summary]"
report_setup $build_dir/6_route_grt_timing.rpt
report_hold $build_dir/6_route_grt_hold.rpt

# Repair on the global routes
# Every timing and slew miss of the sign-off runs after top-r6 lay on nets
# whose global route outgrew the placement estimate that the tree stage
# repaired on. Slew, setup and hold are repaired on the global-route
# parasitics, and the new and resized cells are legalized. On the base slice
# this took the estimate from -39.1 ps of setup and -9.9 ps of hold to -4.6
# and -1.6 ps (run slice-r7). A second round read +1.1 and +5.1 ps after its
# repair but -164.8 ps once legalized: the rows beside the inner-edge input
# ports are crowded (35 to 58% full, with the hold buffers of those inputs
# packed under the ports), and legalizing the second round's cells there
# moved a resized hold buffer 30 um away from the one that drives it
# (hold23061, from y = 7.29 to 37.26 um). Legalizing with the unchanged cells
# held in place read -131.4 ps after the first round, for the same reason.
# One round is kept.
#
# The repair mends what routed wire adds to a placement that met timing. A
# block whose estimate misses setup by more than 10% of the period before
# it has a placement problem that the repair cannot mend, and there the
# repair is left out for the ECO stage on the routed block. The repair
# gained where the estimate read -34.4 ps (final slice, slice-r10) and
# -94.3 ps (base top, top-r7). It lost at -531.7 ps (final slice of
# slice-r7: 58 minutes, 2,881 cells changed, -500.1 ps, and an overflow the
# global router had not cleared after 50 rounds), at -197.9 ps (base slice
# of slice-r10 and slice-r11: 520 buffers for slew and -56.6 ps after the
# setup repair, but the incremental global route of the changed nets then
# took 48 minutes and read -1,565.8 ps) and at -106.5 ps (base slice of
# slice-r12: +1.8 ps and -3.8 ps of hold after the repair, but legalizing
# moved cells up to 70 um out of the crowded pair channels, and after 50
# minutes of incremental global route the estimate read -590.4 ps).
set repair_limit [expr {-0.10 * $::env(CLOCK_PERIOD_PS) * 1e-12}]
if {[sta::worst_slack_cmd max] < $repair_limit} {
  progress "route: no repair, the estimate misses setup by more than [expr {-$repair_limit * 1e12}] ps"
} else {
  repair_routed route 0
  global_route -start_incremental
  legalize route
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/6_congestion_repaired.rpt
  estimate_parasitics -global_routing
  progress "route: global-route estimate after legalizing, [slack_summary]"
  recover_setup_in_place route 0
  # A swap can take a wider twin (BUFx4 to BUFx4f_SL): on the base slice 49
  # cells then overlapped and the stage stopped at its placement check
  # (DPL-0033, run slice-r10). They are legalized on the incremental route.
  global_route -start_incremental
  legalize route_swaps
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/6_congestion_swapped.rpt
  estimate_parasitics -global_routing
  progress "route: global-route estimate after legalizing the swaps, [slack_summary]"
}
estimate_parasitics -global_routing
progress "route: global-route estimate ahead of detailed routing, [slack_summary]"
report_check_types -max_slew -max_capacitance -violators > $build_dir/6_route_grt_electrical.rpt

# Repair antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# Route in detail
# The router's markers stopped falling after its eighth round on the base
# slice (89, then 67), while each third round took about seven minutes
# (run slice-r4), so the rounds end at ten; what is left is reported.
detailed_route -output_drc $build_dir/6_route_drc.rpt -verbose 1 -droute_end_iter 10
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
estimate_parasitics -global_routing
check_budget_reference route
report_hold_buffers

save_stage 6_route

# Reports
estimate_parasitics -global_routing
report_setup $build_dir/6_route_timing.rpt
report_hold $build_dir/6_route_hold.rpt
report_utilization $build_dir/6_route_utilization.rpt
