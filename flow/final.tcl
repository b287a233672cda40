# Final database, netlist, DEF and parasitics

source flow/lib/stage.tcl
load_stage $::env(FINAL_SOURCE)

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
progress "final: database, DEF and netlists written"

# Extract the routed parasitics
# The kit has one set of extraction rules, so every corner reads this file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
progress "final: parasitics written"

# Report timing on the extracted parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_budgeted_constraints final
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_setup $build_dir/6_final_timing.rpt
report_hold $build_dir/6_final_hold.rpt
report_clock $build_dir/6_final_clock.rpt
