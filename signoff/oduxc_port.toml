# ----------------------------------------------------------------------
# oduxc_port.toml               Sign-off configuration of one partition
# ----------------------------------------------------------------------
include = ["signoff/oduxc_port.limits.toml", "signoff/oduxc_port_common.toml"]
design  = "designs/oduxc_port.json"

[files]
synth = "build/oduxc_port/synth/oduxc_port.v"
def   = "build/oduxc_port/results/asap7/oduxc_port/base/6_final.def"
gds   = "build/oduxc_port/results/asap7/oduxc_port/base/6_final.gds"
