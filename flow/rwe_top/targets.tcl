# Top floorplan and scan targets

# Pin edges, first match wins
# Pipes 0 to 3 enter on the north edge and pipes 4 to 7 on the south edge,
# each slice's scan chains beside its pipe. APB and clocks enter on the west.
set pin_sides {
  ^eg[0-3]_ north
  ^eg[4-7]_ south
  {^scan_(in|out)\[([0-9]|[1-7][0-9])\]$} north
  {^scan_(in|out)\[(8[0-9]|9[0-9]|1[0-5][0-9])\]$} south
  .* west
}

# Upper row upright, lower row mirrored about the horizontal axis
set macro_orientations {
  {^u_slice[0-3]$} R0
  {^u_slice[4-7]$} MX
}
set side_pin_macros {}
set maximum_channel 12.0

# Scan chains
# Flops with an asynchronous set or reset stay out of the chains: the reset
# synchronizers, the first stages of the crossing synchronizers and the
# request toggle.
set scan_chain_parameter TOP_SCAN_CHAINS
set scan_port_parameter ALL_SCAN_CHAINS
set max_chain_length 400
set unscanned_flops DFFASRHQN*

# Largest share of SLVT cells, by count, taps and fill excluded, in percent
set maximum_slvt_share 32.0

# Routing
set routing_top_target M7
set reserved_layer ""
