# Late clock into slice copy 5

# Stretch the copy's clock tree by 30%
set_timing_derate -clock -cell_delay -early 1.3 [get_cells u_slice5/*]
set_timing_derate -clock -cell_delay -late 1.3 [get_cells u_slice5/*]
