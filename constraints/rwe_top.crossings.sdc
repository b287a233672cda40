# Core and APB clock crossings

# Collect the registers of each clock
set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock pclk]

# Bound the register crossings
# The toggles cross through two-flop synchronizers and the data they qualify is held, so every register path between
# the clocks needs only to settle within one core period. The bound stands in for a check between unrelated edges, and hold is cut.
set_max_delay 1000 -ignore_clock_latency -from $apb_registers -to $core_registers
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $apb_registers
set_false_path -hold -from $apb_registers -to $core_registers
set_false_path -hold -from $core_registers -to $apb_registers

# Bound the asynchronous resets
# rst_n and presetn assert asynchronously and reach only their reset synchronizers, so they are bounded to one core period without hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
