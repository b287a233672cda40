# Rewrite slice, scan shift mode

set constraints_dir [file dirname [info script]]

# Set the flow switches
set ::scan_enable_free 0
if {![info exists ::timing_view]} {
  set ::timing_view 0
}

# Define the shift clock
create_clock -name clk -period 10000 [get_ports clk]

# Hold scan enable high
# The chains are checked as they shift, so scan_en is held at its shifting value.
set_case_analysis 1 [get_ports scan_en]

# Budget the scan ports from the tester
set scan_input_delay 5000
set scan_output_delay 5500

source $constraints_dir/rwe_slice.margins.sdc
source $constraints_dir/rwe_slice.ports.sdc
