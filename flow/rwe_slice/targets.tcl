# Slice floorplan and scan targets

# Utilization as the plan defines it, in percent
set utilization_target {base 44.0 final 47.0}

# Pin edges, first match wins
set pin_sides {
  eg_* north
  * south
}

# Memory pins face a channel at least this wide, in um
set minimum_pin_channel 5.3

# Scan chains
set scan_chain_parameter SLICE_SCAN_CHAINS
set max_chain_length 400

# Routing
set routing_top_target M6
set reserved_layer M6
