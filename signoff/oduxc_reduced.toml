# ----------------------------------------------------------------------
# oduxc_reduced.toml            Sign-off of the reduced-outline top
# ----------------------------------------------------------------------
include = ["signoff/oduxc.limits.toml", "signoff/oduxc_common.toml"]
design  = "design.json"

[files]
synth = "build/oduxc/synth/oduxc.v"
def   = "build/oduxc_reduced/results/asap7/oduxc/base/6_final.def"
gds   = "build/oduxc_reduced/results/asap7/oduxc/base/6_final.gds"

# The layout starts from the base revision's netlist as written after
# scan insertion and stitching. Its north edge moves, so pin shapes and
# the outline are compared by the project's pin comparison instead.
[frozen]
start  = "build/oduxc/scan/oduxc_scan.def"
keep   = ["logic", "ports", "pin_order"]
reason = "the outline revision lays out the frozen scan-inserted netlist again, with every pin on its edge in its order"

# North edge 21.978 um lower: 932.202 x 197.802 um
[[goal]]
figure = "die_area_um2"
max    = 184400

# The reduced revision's partitions, with their own sign-off run
[[macro]]
name   = "oduxc_port"
lef    = "build/oduxc_port_reduced/views/oduxc_port.lef"
gds    = "build/oduxc_port_reduced/results/asap7/oduxc_port/base/6_final.gds"
lib    = { slow = "build/oduxc_port_reduced/views/oduxc_port_slow.lib", typical = "build/oduxc_port_reduced/views/oduxc_port_typical.lib", fast = "build/oduxc_port_reduced/views/oduxc_port_fast.lib" }
report = "build/signoff/oduxc_port_reduced/report.json"
