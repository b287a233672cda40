# Rewrite slice ports

# Model drivers and loads
# A timing view is written with timing_view set, because write_timing_model adds the clock driver's delay to every arc.
if {!$::timing_view} {
  source $constraints_dir/rwe_slice.drivers.sdc
}
set_load 5 [all_outputs]

# Count budgets from the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the egress pipe
set egress_inputs [get_ports {eg_req_valid eg_req_tid eg_req_fields eg_req_len}]
set egress_outputs [get_ports {eg_req_ready eg_hdr_valid eg_hdr_data eg_hdr_len eg_hdr_pkt_len}]
set_input_delay {*}$outside -max 500 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 470 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Budget the broadcast bus and reset
set inner_inputs [get_ports {rst_n bc_valid bc_op bc_shard bc_bucket bc_sig bc_tid bc_data}]
set_input_delay {*}$outside -max 400 $inner_inputs
set_input_delay {*}$outside -min 0 $inner_inputs

# Budget the gather and probe results
set inner_outputs [get_ports {gt_valid gt_status gt_tid gt_count gt_init_done pb_valid pb_data}]
set_output_delay {*}$outside -max 350 $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs

# Budget the scan chains
set_input_delay {*}$outside -max $scan_input_delay [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_output_delay [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Give the free scan enable ten cycles
# In the flow scan_en is free, and it only changes between shift cycles of 10 ns, so its paths get ten core cycles for setup.
if {$::scan_enable_free} {
  set_input_delay {*}$outside -max 400 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold -end 9 -from [get_ports scan_en]
}

# Bound the shard index
# cfg_shard_id is tied at the top and never changes, so it is bounded like an asynchronous input to one core period, without hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports cfg_shard_id]
set_false_path -hold -from [get_ports cfg_shard_id]
