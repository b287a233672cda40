# Engine top, functional mode

set constraints_dir [file dirname [info script]]

# Default the flow switch
if {![info exists ::scan_enable_free]} {
  set ::scan_enable_free 0
}

# Define the core and APB clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold scan enable low
# The flow sets scan_enable_free to leave scan_en free, so that hold repair also sees the shift paths.
if {!$::scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

source $constraints_dir/rwe_top.margins.sdc
source $constraints_dir/rwe_top.ports.sdc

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
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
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
# The chains only move at the 10 ns shift rate, so here the core chains' ports keep their shift budgets with ten core
# cycles for setup, and the APB chain's ports keep them within one pclk cycle. The hold check stays at the launching edge.
set_input_delay {*}$core_outside -max 4000 [get_ports -quiet $core_scan_ports -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports -quiet $core_scan_ports -filter "direction == input"]
set_output_delay {*}$core_outside -max 4500 [get_ports -quiet $core_scan_ports -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports -quiet $core_scan_ports -filter "direction == output"]
set_multicycle_path -setup 10 -from [get_ports -quiet $core_scan_ports -filter "direction == input"]
set_multicycle_path -hold -end 9 -from [get_ports -quiet $core_scan_ports -filter "direction == input"]
set_multicycle_path -setup 10 -to [get_ports -quiet $core_scan_ports -filter "direction == output"]
set_multicycle_path -hold -end 9 -to [get_ports -quiet $core_scan_ports -filter "direction == output"]
if {[llength $apb_scan_ports] > 0} {
  set_input_delay {*}$apb_outside -max 4000 [get_ports -quiet $apb_scan_ports -filter "direction == input"]
  set_input_delay {*}$apb_outside -min 0 [get_ports -quiet $apb_scan_ports -filter "direction == input"]
  set_output_delay {*}$apb_outside -max 4500 [get_ports -quiet $apb_scan_ports -filter "direction == output"]
  set_output_delay {*}$apb_outside -min 0 [get_ports -quiet $apb_scan_ports -filter "direction == output"]
}

source $constraints_dir/rwe_top.crossings.sdc
