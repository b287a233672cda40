# Engine top, scan port budgets, read by both modes

# Sort the scan ports by the clock of their chain
# Each chain holds the flops of one clock, from scan_in[i] to scan_out[i]. The ports of a chain whose output comes from
# an APB register are budgeted against pclk, and the others against clk. Before scan is stitched, the scan outputs are
# tied and reach no register.
set apb_chain_registers {}
foreach cell [all_registers -clock pclk -cells] {
  lappend apb_chain_registers [get_full_name $cell]
}
proc scan_chain_source {port} {
  # The register that drives a scan output, through port buffers and inverters; empty for a tied output
  set net [get_nets -quiet [get_full_name $port]]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    # A buffer or inverter of the kit, by its cell name; anything else, a slice
    # instance among them (a macro in the flow, a hierarchical cell in flat
    # timing), is the source
    if {![regexp {^(BUF|INV|HB[0-9])} [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}
set core_scan_ports {}
set apb_scan_ports {}
foreach port [get_ports scan_out] {
  regexp {\[([0-9]+)\]$} [get_full_name $port] -> chain
  if {[lsearch -exact $apb_chain_registers [scan_chain_source $port]] >= 0} {
    lappend apb_scan_ports $port [get_ports "scan_in\[$chain\]"]
  } else {
    lappend core_scan_ports $port [get_ports "scan_in\[$chain\]"]
  }
}

# Budget the scan chains
# A chain's ports are budgeted against the mean register arrival of its own clock, since the clk and pclk trees have
# different insertion delays. The tester drives clk and pclk in phase while shifting.
set core_scan_inputs [get_ports -quiet $core_scan_ports -filter "direction == input"]
set core_scan_outputs [get_ports -quiet $core_scan_ports -filter "direction == output"]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
if {[llength $apb_scan_ports] > 0} {
  set apb_scan_inputs [get_ports $apb_scan_ports -filter "direction == input"]
  set apb_scan_outputs [get_ports $apb_scan_ports -filter "direction == output"]
  set_input_delay {*}$apb_outside -max 4000 $apb_scan_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_scan_inputs
  set_output_delay {*}$apb_outside -max 4500 $apb_scan_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_scan_outputs
}
