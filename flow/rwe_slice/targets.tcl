# Slice floorplan and scan targets

# Utilization as the plan defines it, in percent
set utilization_target {base 44.0 final 47.0}

# Pin edges, first match wins
set pin_sides {
  ^eg_ north
  .* south
}

# Memories upright, with their pins facing a channel at least this wide, in um
set macro_orientations {
  .* {R0 MY}
}
set side_pin_macros {fakeram_256x128 fakeram7_128x64 fakeram7_64x28}
set minimum_pin_channel 5.3

# Scan chains
set scan_chain_parameter SLICE_SCAN_CHAINS
set scan_port_parameter SLICE_SCAN_CHAINS
set max_chain_length 400
set unscanned_flops ""

# Largest share of SLVT cells, by count, taps and fill excluded, in percent
set maximum_slvt_share 32.0

# Routing
set routing_top_target M6
set reserved_layer M6
