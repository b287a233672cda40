# Slice clock tree settings

# Memory clock pins, set aside before the tree is built, and the net whose
# free-running tree drives them afterwards
set memory_clock_pin clk
set memory_clock_net clk

# Each memory gets a driver of its own beside its pin, clocked this many ps
# (slow corner) ahead of the registers' mean arrival, for the memories'
# 50 ps of input hold.
set memory_clock_mode drivers
set memory_clock_driver BUFx8_ASAP7_75t_SL
set memory_clock_advance 30

# Tree buffers, in SLVT for less insertion delay and sharper clock edges
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# Leaf clusters at most 20 um across, so that no leaf spans a replica
# With the tree builder's own clusters, a broadcast leaf of the base slice
# held registers on both sides of the east replica, and the routed slice's
# worst hold path was captured there (-103 ps at FF, slice-r11b). With this
# bound and the capture registers kept in their channels (flow/rwe_slice/
# place.tcl), the base slice's global-route estimate read -106.5 ps of setup
# and -9.4 ps of hold before repair, against -197.9 ps and -115.0 ps
# (trial slice-c12).
set clock_cluster_diameter 20

# Long tree nets: a net whose loads span more than this (half-perimeter, um)
# is split into groups of that span, each behind a buffer of its own
set clock_split_span 100
set clock_split_buffer BUFx8_ASAP7_75t_SL

# Branch and leaf balance: the delay buffer, and the quantile of the leaves'
# mean arrivals, weighted by register count, that the others are brought to
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_balance_quantile 0.9

# Hold repair: margin in ps, and the most buffers as a share of the cells
set repair_hold 1
set hold_margin 5
set hold_buffer_percent 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Largest move of a repair cell in legalization, x and y in um
set legalize_displacement {60 30}
