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

# Budget the scan chains
# The chains only move at the 10 ns shift rate, so here the scan ports keep their shift budgets with ten core cycles
# for setup. The hold check stays at the launching edge, also where a chain belongs to pclk.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in]
set_output_delay {*}$core_outside -max 4500 [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]
set_multicycle_path -setup 10 -from [get_ports scan_in]
set_multicycle_path -hold -end 9 -from [get_ports scan_in]
set_multicycle_path -setup 10 -to [get_ports scan_out]
set_multicycle_path -hold -end 9 -to [get_ports scan_out]

source $constraints_dir/rwe_top.crossings.sdc
