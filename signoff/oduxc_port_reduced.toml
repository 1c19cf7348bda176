# ----------------------------------------------------------------------
# oduxc_port_reduced.toml       Sign-off of the reduced partition
# ----------------------------------------------------------------------
include = ["signoff/oduxc_port.limits.toml", "signoff/oduxc_port_common.toml"]
design  = "designs/oduxc_port.json"

[files]
synth = "build/oduxc_port/synth/oduxc_port.v"
def   = "build/oduxc_port_reduced/results/asap7/oduxc_port/base/6_final.def"
gds   = "build/oduxc_port_reduced/results/asap7/oduxc_port/base/6_final.gds"

# The layout starts from the base revision's netlist as written after
# scan insertion and stitching. Its north edge moves, so pin shapes and
# the outline are compared by the project's pin comparison instead.
[frozen]
start  = "build/oduxc_port/scan/oduxc_port_scan.def"
keep   = ["logic", "ports", "pin_order"]
reason = "the outline revision lays out the frozen scan-inserted netlist again, with every pin on its edge in its order"

# 13 rows lower: 143.802 x 126.630 um
[[goal]]
figure = "die_area_um2"
max    = 18250
