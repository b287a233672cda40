# Top setup

set design_name rwe_top

# Thresholds, primary first
set vt_list {RVT}

# Source files
# The slice sources are read for its ports and for the descriptor check that
# the sequencer shares. The slice itself is hardened and stays a black box.
set rtl_files [list rtl/common/rwe_pkg.sv rtl/common/rwe_variant_$::env(VARIANT).sv]
foreach file [lsort [glob rtl/common/*.sv]] {
  if {[file tail $file] ne "rwe_pkg.sv" && ![string match rwe_variant_* [file tail $file]]} {
    lappend rtl_files $file
  }
}
lappend rtl_files {*}[lsort [glob rtl/mem/*.sv]] {*}[lsort [glob rtl/slice/*.sv]] \
  {*}[lsort [glob rtl/top/*.sv]]
set hard_blocks {rwe_slice}

# Memories, none outside the slices
# Their views are read in synthesis only, for the slice sources to elaborate.
set macro_names {}
set elaboration_macros {fakeram_256x128 fakeram7_128x64 fakeram7_64x28}

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set clock_min_layer M4
