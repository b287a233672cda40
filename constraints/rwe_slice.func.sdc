# Rewrite slice, functional mode

set constraints_dir [file dirname [info script]]

# Default the flow switches
foreach switch {scan_enable_free timing_view} {
  if {![info exists ::$switch]} {
    set ::$switch 0
  }
}

# Define the core clock
create_clock -name clk -period 1000 [get_ports clk]

# Hold scan enable low
# The flow sets scan_enable_free to leave scan_en free, so that hold repair also sees the shift paths.
if {!$::scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Budget the scan ports like the inner edge
set scan_input_delay 400
set scan_output_delay 350

source $constraints_dir/rwe_slice.margins.sdc
source $constraints_dir/rwe_slice.ports.sdc
