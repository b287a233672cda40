# Global-route congestion of the placed block

source flow/lib/stage.tcl
load_stage 4_place

# Route globally on the block's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
global_route -congestion_report_file $build_dir/4_congestion.rpt -allow_congestion -verbose
progress "congestion: global route done"
