# ----------------------------------------------------------------------
# oduxc_port_reduced.toml       Sign-off of the reduced revision's partition
# ----------------------------------------------------------------------
include = ["signoff/oduxc_port.limits.toml", "signoff/oduxc_port_common.toml"]

# The spine gives up the whole strip, so the reduced revision keeps the
# base revision's partition layout.
[files]
synth = "build/oduxc_port/synth/oduxc_port.v"
def   = "build/oduxc_port/results/asap7/oduxc_port/base/6_final.def"
gds   = "build/oduxc_port/results/asap7/oduxc_port/base/6_final.gds"

[frozen]
start  = "build/oduxc_port/scan/oduxc_port_scan.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the partition keeps the netlist written after scan insertion and stitching, its pins and its outline"
