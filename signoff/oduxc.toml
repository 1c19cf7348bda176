# ----------------------------------------------------------------------
# oduxc.toml                    Sign-off configuration of the top level
# ----------------------------------------------------------------------
include = ["signoff/oduxc.limits.toml", "signoff/oduxc_common.toml"]
design  = "design.json"

[files]
synth = "build/oduxc/synth/oduxc.v"
def   = "build/oduxc/results/asap7/oduxc/base/6_final.def"
gds   = "build/oduxc/results/asap7/oduxc/base/6_final.gds"

# The partitions
[[macro]]
name = "oduxc_port"
lef  = "build/oduxc_port/views/oduxc_port.lef"
gds  = "build/oduxc_port/results/asap7/oduxc_port/base/6_final.gds"
lib  = { slow = "build/oduxc_port/views/oduxc_port_slow.lib", typical = "build/oduxc_port/views/oduxc_port_typical.lib", fast = "build/oduxc_port/views/oduxc_port_fast.lib" }
