include = ["signoff/rwe_top.limits.toml", "signoff/rwe_top.common.toml"]
name = "rwe_top_eco-$variant"
design = "designs/rwe_top_eco-$variant.json"

[vars]
variant = "base"

# Patched sources and the routed top after the functional ECO (make eco-final)
[files]
synth = "build/eco/tree/build/rwe_top-$variant/1_synth.v"
odb = "build/rwe_top_eco-$variant/6_final.odb"
gds = "build/rwe_top_eco-$variant/6_final.gds"

[frozen]
start = "build/rwe_top-$variant/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO adds the changed register cones of the APB slave in free sites and removes the old cones' gates; command_open takes the name that synthesis of the patched RTL gives it; every other cell, the clock tree and the pins stay where they are"
except = ["u_apb_slave.command_open*", "_07608_", "_10393_", "_14402_", "_14403_", "_14404_", "_14405_", "_14407_", "_14408_", "_14409_", "_14410_"]

# Targets of the ECO: its 33 cone cells in free sites, the old cones'
# gates removed, no start cell moved or resized, and only the touched nets
# and those beside the new cells routed again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "nets_rerouted"
max = 400
