# Top clock tree settings

# Slice clock pins, set aside before the register tree is built and given a
# tree of their own from the clock port, whose leaves each serve one column's
# two slices
set memory_clock_pin clk
set memory_clock_net clk
set memory_clock_mode tree

# Slice clock spine: repeaters along the spine, and one driver for each
# column's two slices, whose clock pins lie within this width in x (um)
set spine_repeater BUFx12f_ASAP7_75t_SL
set spine_driver BUFx8_ASAP7_75t_SL
set spine_pitch 80
set column_width 40

# The slices' mean register arrival after their clock pin, in ps at SS,
# from the routed slice's views
set block_clock_file build/rwe_slice-$::env(VARIANT)/views/rwe_slice_ss.clock
if {![file exists $block_clock_file]} {
  fail "cts: $block_clock_file missing, build it with make LEVEL=rwe_slice VARIANT=$::env(VARIANT) views"
}
set channel [open $block_clock_file]
set block_clock_latency [lindex [read $channel] 1]
close $channel

# Tree buffers, in SLVT as in the slice
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# Branch and leaf balance
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_balance_quantile 0.9

# Hold repair
set repair_hold 1
set hold_margin 5
set hold_buffer_percent 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set legalize_displacement {60 30}

# Long tree nets: a net whose loads span more than this (half-perimeter, um)
# is split into groups of that span, each behind a buffer of its own. A leaf
# of the register tree served registers 175 um apart in run top-r5, which
# read 271 ps of clock slew at TT at u_sequencer.written[3].
set clock_split_span 100
set clock_split_buffer BUFx8_ASAP7_75t_SL
