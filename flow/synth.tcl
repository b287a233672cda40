# Synthesis

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
yosys -import

set out_dir $::env(BUILD_DIR)
# Logic maps to the primary threshold only. The others serve the clock tree
# and timing repair in the later stages.
set slow_libs [cell_libs [lindex $vt_list 0] SS]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and memories as black boxes
foreach lib $slow_libs {
  read_liberty -lib $lib
}
foreach macro [concat $macro_names $elaboration_macros] {
  read_liberty -lib [macro_lib $macro]
}

# Elaborate
puts "synth: reading [llength $rtl_files] source files for $design_name ($::env(VARIANT))"
set blackbox_args {}
foreach module $hard_blocks {
  lappend blackbox_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions {*}$blackbox_args --top $design_name {*}$rtl_files
hierarchy -check -top $design_name

# Generic synthesis, flat
synth -top $design_name -flatten -run :coarse
yosys proc
flatten

# Keep the per-group copies of the splice and bank selects
# They are equal by design, and opt_merge would fold them back into one
# register whose fanout spans the whole 512-bit header. The registers are
# found by the wires that they drive.
set copy_wires {w:*shift0_s3* w:*shift1_s4* w:*enable0_s3* w:*enable1_s4* w:*g_select*read_bank*}
set unions [lrepeat [expr {[llength $copy_wires] - 1}] %u]
setattr -set keep 1 {*}$copy_wires {*}$unions %ci1 t:\$dff %i
synth -top $design_name -flatten -run coarse:fine
synth -top $design_name -run fine:check
opt -purge
renames -wire

# Map flops to DFFHQN, which has a scan twin
dfflibmap -liberty [lsearch -inline $slow_libs *SEQ_*] {*}$dont_use_args
opt

# Map logic for delay at the clock period
setundef -zero
set abc_libs {}
foreach lib $slow_libs {
  lappend abc_libs -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) {*}$abc_libs {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants
set tag [vt_tag [lindex $vt_list 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge

# Check and write
tee -o $out_dir/synth_check.rpt check -mapped
tee -o $out_dir/synth_stat.rpt stat {*}$abc_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
puts "synth: wrote $out_dir/1_synth.v"
