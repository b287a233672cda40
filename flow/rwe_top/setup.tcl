# Top setup

set design_name rwe_top

# Thresholds, primary first
# Synthesis, taps and fill use RVT. SLVT serves the clock tree, for less
# insertion delay and sharper clock edges, and timing repair.
set vt_list {RVT SLVT}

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

# Placement keep-out around the slices
set macro_halo 1.08

# Distance at which the core grid's straps stop beside a slice (um)
# At the keep-out's own width the M5 straps ended on the centre line of the
# rail of the first row beside each slice, so that pdngen put no via on it:
# the VSS rail at y = 141.48 um met the straps through only two via stacks
# between x = 250 and 745 um (run top-r6), and the final top read 3.47% of
# IR drop there. Half the keep-out takes the straps across that rail.
set grid_block_halo 0.54

# West edge of the slice rows
set slice_row_x 21.600

# Supply grid: layer, width, spacing, pitch, offset
# M7 straps reach down to the slices' M6 straps. Their pitch divides the
# slice column pitch (18 x 11.184 = 201.312 um), and the offset puts them
# 2.7 um into every column (21.6 + 2.7 - 2 x 11.184). M8 and M9 carry the
# supplies across the block from the bumps.
set grid_rails {M1 M2}
set grid_straps {
  {M5 0.120 0.072 5.400 0.924}
  {M6 0.288 0.096 5.400 0.000}
  {M7 0.544 0.256 11.184 1.932}
  {M8 1.600 0.800 25.000 6.000}
  {M9 1.600 0.800 25.000 6.000}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
set block_grid_connects {{M6 M7 0.078}}
set grid_pin_layer M9

# Global placement target density and cell padding
# In run top-r5 the staging and broadcast logic in the centre of the spine
# filled about 60% of its area after the tree and hold repair, and the
# detailed router left its 35 markers there. A lower density spreads it
# along the spine, and one site of padding on each side of every cell keeps
# the pins of neighbouring cells apart. The padding is set for each stage
# that legalizes; synthesis, which also reads this file, has no placer.
set place_density 0.40
if {[info commands set_placement_padding] ne ""} {
  set_placement_padding -global -left 1 -right 1
}
