# Placement stage

source flow/lib/stage.tcl
load_stage 3_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer

# Global placement, timing driven
global_placement -timing_driven -density $place_density
progress "place: global placement done"

# The level's own step after global placement, where it has one
if {[file exists flow/$::env(LEVEL)/place.tcl]} {
  source flow/$::env(LEVEL)/place.tcl
}

# Stitch the scan chains by placement
source flow/scan_stitch.tcl
progress "scan: chains stitched"

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
progress "place: repair done"

# Repair setup on placement parasitics
repair_timing -setup
progress "place: setup repair done"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
progress "place: legal"

# Supplies of the new cells
global_connect

save_stage 4_place

# Reports
estimate_parasitics -placement
report_setup $build_dir/4_place_timing.rpt
report_utilization $build_dir/4_place_utilization.rpt
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
