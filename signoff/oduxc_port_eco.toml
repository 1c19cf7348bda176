# ----------------------------------------------------------------------
# oduxc_port_eco.toml           Sign-off of the counter ECO partition
# ----------------------------------------------------------------------
include = ["signoff/oduxc_port.limits.toml", "signoff/oduxc_port_common.toml"]
design  = "build/eco/designs/oduxc_port.json"

[files]
synth = "build/oduxc_port_eco/synth/oduxc_port.v"
def   = "build/oduxc_port_eco/results/asap7/oduxc_port/base/6_final.def"
gds   = "build/oduxc_port_eco/results/asap7/oduxc_port/base/6_final.gds"

# The ECO edits the reduced partition's routed database: new cells in free
# sites, the fill placed again round them, and the touched nets rerouted.
[frozen]
start  = "build/oduxc_port_reduced/results/asap7/oduxc_port/base/6_final.def"
keep   = ["placement", "clock_tree", "ports", "pins", "outline"]
reason = "the counter ECO is made on the reduced partition's routed layout, which keeps every placed cell, the clock tree, the ports, the pin shapes and the outline"

# The reduced outline, 143.802 x 126.630 um
[[goal]]
figure = "die_area_um2"
max    = 18250

# Two cells a counter, and the nets they touch: the 12 nets of the edit
# table and the two neighbours (_16071_, _43124_) that the detailed route
# moved to clear its first two violations (runs/eco-02)
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 14
