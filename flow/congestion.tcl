# Global-route congestion of the placed block

source flow/lib/stage.tcl
load_stage 4_place

# Route globally on the block's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
# The routing stage's reserves
dict for {layer adjustment} [dict get {
  rwe_slice {M2 0.3 M3 0.3 M4 0.3 M5 0.1 M6 0.1}
  rwe_top {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
} $::env(LEVEL)] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/4_congestion.rpt -allow_congestion -verbose
progress "congestion: global route done"
