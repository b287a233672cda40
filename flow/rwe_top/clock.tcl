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

# Lag of the slices' registers behind the top's in the balance chain, in ps
# The chain sets the slices' registers level with the top's on placement
# parasitics. It counts 20 ps a delay buffer, while the buffers in its
# column chains give about 15.5 ps each (-8 buffers moved the base top's
# slices from 770.3 to 894.5 ps in top-p10), so it left them 19 to 39 ps
# ahead of the top's mean in the tops of top-r10 and top-p10. On global
# routes the top's register tree then reads later again: its budget
# reference mean moved from 841.1 to 887.6 ps (base) and 799.7 to 851.0 ps
# (final) in top-r10, and from 873.9 to 981.2 ps and 897.6 to 935.1 ps in
# the first trees of top-p10, while the slice spine moved less. There the
# broadcast paths from the top's registers into the slices missed setup by
# 135.3 ps (base) and 116.8 ps (final) at global route, while every path from
# a slice into the top kept at least 207.7 ps of setup slack (base). The
# chain's goal is therefore set this much later, which at 15.5 ps for every
# 20 ps counted puts the slices' registers about 50 ps after the top's on
# placement parasitics (top-p10: a goal 50 ps later moved them 31 ps). The
# chain's log lines count the slices' registers with the lag taken off.
set block_clock_lag 110
set block_clock_latency [expr {$block_clock_latency - $block_clock_lag}]
puts "clock: the chain's goal for the slices' registers lies $block_clock_lag ps after the top's"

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
