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

source $constraints_dir/rwe_top.scan.sdc

# Give the core chains ten cycles
# The chains only move at the 10 ns shift rate, so here the core chains' ports keep their shift budgets with ten core
# cycles for setup; the APB chain's fit in one pclk cycle. The hold check stays at the launching edge.
set_multicycle_path -setup 10 -from $core_scan_inputs
set_multicycle_path -hold -end 9 -from $core_scan_inputs
set_multicycle_path -setup 10 -to $core_scan_outputs
set_multicycle_path -hold -end 9 -to $core_scan_outputs

source $constraints_dir/rwe_top.crossings.sdc
