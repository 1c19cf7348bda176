# ----------------------------------------------------------------------
# oduxc.toml                    Sign-off configuration of the top level
# ----------------------------------------------------------------------
include = ["signoff/oduxc.limits.toml", "signoff/oduxc_common.toml"]

[files]
synth = "build/oduxc/synth/oduxc.v"
def   = "build/oduxc/results/asap7/oduxc/base/6_final.def"
gds   = "build/oduxc/results/asap7/oduxc/base/6_final.gds"
