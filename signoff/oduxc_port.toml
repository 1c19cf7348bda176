# ----------------------------------------------------------------------
# oduxc_port.toml               Sign-off configuration of one partition
# ----------------------------------------------------------------------
include = "signoff/oduxc_port.limits.toml"
design  = "designs/oduxc_port.json"

[files]
synth = "build/oduxc_port/synth/oduxc_port.v"
def   = "build/oduxc_port/place/oduxc_port.def"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/oduxc_port.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oduxc_port.sdc"]

# ----------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"
