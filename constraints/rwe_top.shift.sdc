# Engine top, scan shift mode

set constraints_dir [file dirname [info script]]

# Set the flow switch
set ::scan_enable_free 0

# Define the shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold scan enable high
# The chains are checked as they shift, so scan_en is held at its shifting value.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/rwe_top.margins.sdc
source $constraints_dir/rwe_top.ports.sdc

source $constraints_dir/rwe_top.scan.sdc

source $constraints_dir/rwe_top.crossings.sdc
