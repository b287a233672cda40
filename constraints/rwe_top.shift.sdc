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

# Budget the scan chains
# The tester drives clk and pclk in phase while shifting, so every chain is budgeted against clk.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in]
set_output_delay {*}$core_outside -max 4500 [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]

source $constraints_dir/rwe_top.crossings.sdc
