# Rewrite slice setup

set design_name rwe_slice

# Thresholds, primary first
# Synthesis, taps and fill use RVT. SLVT serves the clock tree, for less
# insertion delay and sharper clock edges, and timing repair.
set vt_list {RVT SLVT}

# Source files
set rtl_files [list rtl/common/rwe_pkg.sv rtl/common/rwe_variant_$::env(VARIANT).sv]
foreach file [lsort [glob rtl/common/*.sv]] {
  if {[file tail $file] ne "rwe_pkg.sv" && ![string match rwe_variant_* [file tail $file]]} {
    lappend rtl_files $file
  }
}
lappend rtl_files {*}[lsort [glob rtl/mem/*.sv]] {*}[lsort [glob rtl/slice/*.sv]]

# Memories
set macro_names {fakeram_256x128 fakeram7_128x64 fakeram7_64x28}
set hard_blocks {}
set elaboration_macros {}

# Routing layers
set min_routing_layer M2
set max_routing_layer M6
set clock_min_layer M4

# Placement keep-out around memories
set macro_halo 2.0

# Supply grid: layer, width, spacing, pitch, offset
# The M5 offset puts a strap pair down the middle of every pin channel (the
# replica pairs repeat every eight strap pitches). Straps on a layer with
# reserved bands are centred between the bands instead.
set grid_rails {M1 M2}
set grid_straps {
  {M5 0.120 0.072 5.400 0.924}
  {M6 0.288 0.096 5.400 0.000}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}

# Denser M5 over the small memories: cells, width, spacing, pitch, offset
set dense_memory_grid {
  cells {fakeram7_128x64 fakeram7_64x28}
  width 0.120 spacing 0.072 pitch 1.350 offset 0.600
}
set block_grid_connects {}
set grid_pin_layer M6

# Global placement target density
set place_density 0.60
