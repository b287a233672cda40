# Slice clock tree settings

# Memories join the free-running register tree this many levels above their
# nearest leaf. Three levels put them on the root net, 400 ps apart from one
# another at FF through its wire (run slice-c1), so they take the leaf itself.
set memory_clock_pin clk
set memory_clock_net clk
set memory_clock_advance 0

# Tree buffers
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}

# Hold repair: margin in ps, and the most buffers as a share of the cells
# Hold repair is off until its buffers can be legalized: 437 of 615 found no
# site beside the memory pins (run slice-c3).
set repair_hold 0
set hold_margin 5
set hold_buffer_percent 10
