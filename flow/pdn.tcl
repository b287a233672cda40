# Power grid stage

source flow/lib/stage.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Reserved bands of a layer, from its routing obstructions
proc reserved_bands {layer} {
  set bands {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $bands]
}

# Core grid
define_pdn_grid -name core -voltage_domains Core -pins $grid_pin_layer
foreach layer $grid_rails {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  set bands [reserved_bands $layer]
  if {[llength $bands] >= 2} {
    # Centre the VDD/VSS pair between the first two full bands
    set free_low [lindex $bands 0 1]
    set free_high [lindex $bands 1 0]
    set centre [expr {($free_low + $free_high) / 2.0 / $dbu}]
    set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set offset [expr {fmod($centre - $width - $spacing / 2 - $core_low, $pitch)}]
    puts [format "pdn: %s straps between reserved bands, offset %.3f um" $layer $offset]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}
proc connect_layers {grid connects} {
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}
connect_layers core $grid_connects

# Memory grids
# The memories carry their supplies on M4, reached from the M5 straps above.
set dense_cells [expr {[info exists dense_memory_grid] ? [dict get $dense_memory_grid cells] : {}}]
set plain_cells {}
foreach macro $macro_names {
  if {$macro ni $dense_cells} {
    lappend plain_cells $macro
  }
}
if {[llength $plain_cells] > 0} {
  define_pdn_grid -name memories -voltage_domains Core -macro -cells $plain_cells \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
}

# Give the small memories M5 straps of their own
# Each small memory draws its whole current through the few M4-M5 and M5-M6
# via stacks where the core's M5 straps cross it, and those cuts held most
# of the slice's IR drop at the reference memory.
if {[llength $dense_cells] > 0} {
  define_pdn_grid -name small_memories -voltage_domains Core -macro -cells $dense_cells \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid small_memories -layer M5 -width [dict get $dense_memory_grid width] \
    -spacing [dict get $dense_memory_grid spacing] -pitch [dict get $dense_memory_grid pitch] \
    -offset [dict get $dense_memory_grid offset]
  add_pdn_connect -grid small_memories -layers {M4 M5}
  add_pdn_connect -grid small_memories -layers {M5 M6}
}

# Hardened block grids
# The blocks carry their supplies on M6 straps, reached from the M7 straps.
# The core straps stop this far from a block: within the placement keep-out,
# so that the rails of the first rows beside a block still meet the straps.
if {[llength $hard_blocks] > 0} {
  define_pdn_grid -name blocks -voltage_domains Core -macro -cells $hard_blocks \
    -halo [list $grid_block_halo $grid_block_halo $grid_block_halo $grid_block_halo]
  connect_layers blocks $block_grid_connects
}

pdngen

# Check both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
