# Timing ECO on the routed block

source flow/lib/stage.tcl
source flow/$::env(LEVEL)/clock.tcl
load_stage 6_route
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
# The routing stage's reserves
dict for {layer adjustment} [dict get {
  rwe_slice {M2 0.3 M3 0.3 M4 0.3 M5 0.1 M6 0.1}
  rwe_top {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
} $::env(LEVEL)] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Time on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_route.spef
}
report_setup $build_dir/6_1_eco_before_timing.rpt
report_hold $build_dir/6_1_eco_before_hold.rpt

# Note every net's pins and every instance's place, to find what the repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# Repair slew, setup and hold, with unchanged cells held in place
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
# Hold repair stops at its buffer limit with an error (RSZ-0060), which
# leaves its buffers in; the rest stays open for the sign-off run to report.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 3} message]} {
  puts "eco: hold repair stopped: $message"
}
set_dont_use $hold_cells

# Legalize the new and resized cells, and move their neighbours only where
# that fails (57 of 524 new cells found no site beside locked ones in the
# base slice)
set status [catch {detailed_placement -max_displacement {60 30}} message]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
if {$status} {
  puts "eco: legalizing with neighbours free ($message)"
  detailed_placement -max_displacement {100 40}
}
check_placement -verbose

# Unroute every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental
progress "eco: global route done"

# Route the changes and fill again
detailed_route -output_drc $build_dir/6_1_eco_drc.rpt -verbose 1
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/6_1_eco_antenna.rpt
save_stage 6_1_eco
