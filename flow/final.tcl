# Final database, netlist and DEF

source flow/lib/stage.tcl
load_stage 6_route

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
progress "final: database, DEF and netlists written"
