# Engine top ports

# Model drivers and loads
# Each output drives a receiving register about 50 um away, taken as 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count budgets from the mean register clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Budget the egress pipes
set egress_inputs [get_ports {eg*_req_valid eg*_req_tid eg*_req_fields eg*_req_len}]
set egress_outputs [get_ports {eg*_req_ready eg*_hdr_valid eg*_hdr_data eg*_hdr_len eg*_hdr_pkt_len}]
set_input_delay {*}$core_outside -max 450 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 400 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# Budget the APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Give the free scan enable ten cycles
# In the flow scan_en is free, and it only changes between shift cycles of 10 ns, so its paths get ten core cycles for setup.
if {$::scan_enable_free} {
  set_input_delay {*}$core_outside -max 450 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold -end 9 -from [get_ports scan_en]
}
