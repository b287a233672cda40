# Floorplan stage

source flow/lib/stage.tcl
source flow/lib/pins.tcl

# Read the netlist
read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design_name

# Swap in scan flops
source flow/scan_swap.tcl

# Outline, memories, pins and reserved layers
source flow/$::env(LEVEL)/floorplan.tcl

# Insert taps and end caps
# Row ends beside every memory get an end cap, so short rows in the channels
# still have a tap within reach.
set tap_cell TAPCELL_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check constraints against the netlist
set_timing_context
report_design_area

save_stage 2_floorplan
