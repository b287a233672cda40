# Rewrite slice drivers

# Drive every input from a top buffer
# The egress pins see the top's port buffer, the inner edge the last repeater of the spine, clk a tap buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
