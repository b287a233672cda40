# Functional ECO: fill and checks on the routed top

source flow/lib/stage.tcl
load_stage 6_1_feco_routed

# Fill the rows again, with each threshold's own filler
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/6_1_feco_antenna.rpt
save_stage 6_1_feco
