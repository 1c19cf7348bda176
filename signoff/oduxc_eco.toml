# ----------------------------------------------------------------------
# oduxc_eco.toml                Sign-off of the counter ECO top
# ----------------------------------------------------------------------
include = ["signoff/oduxc.limits.toml", "signoff/oduxc_common.toml"]
design  = "build/eco/designs/oduxc.json"

[files]
synth = "build/oduxc_eco/synth/oduxc.v"
def   = "build/oduxc_eco/results/asap7/oduxc/base/6_final.def"
gds   = "build/oduxc_eco/results/asap7/oduxc/base/6_final.gds"

# The ECO edits the reduced top's routed database: new cells in free
# sites, the fill placed again round them, and the touched nets rerouted.
[frozen]
start  = "build/oduxc_reduced/results/asap7/oduxc/base/6_final.def"
keep   = ["placement", "clock_tree", "ports", "pins", "outline"]
reason = "the counter ECO is made on the reduced top's routed layout, which keeps every placed cell, the clock tree, the ports, the pin shapes and the outline"

# The reduced outline, 932.202 x 197.802 um
[[goal]]
figure = "die_area_um2"
max    = 184400

# Two cells for the multiframe error counter, and the nets they touch
# (runs/eco-02)
[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 8

# The ECO's partitions, with their own sign-off run
[[macro]]
name   = "oduxc_port"
lef    = "build/oduxc_port_eco/views/oduxc_port.lef"
gds    = "build/oduxc_port_eco/results/asap7/oduxc_port/base/6_final.gds"
lib    = { slow = "build/oduxc_port_eco/views/oduxc_port_slow.lib", typical = "build/oduxc_port_eco/views/oduxc_port_typical.lib", fast = "build/oduxc_port_eco/views/oduxc_port_fast.lib" }
report = "build/signoff/oduxc_port_eco/report.json"
