# ----------------------------------------------------------------------
# oduxc.toml                    Sign-off configuration of the top level
# ----------------------------------------------------------------------
include = "signoff/oduxc.limits.toml"
design  = "design.json"

[files]
synth = "build/oduxc/synth/oduxc.v"
def   = "build/oduxc/place/oduxc.def"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "oduxc_port"
lef  = "build/oduxc_port/views/oduxc_port.lef"
lib  = { slow = "build/oduxc_port/views/oduxc_port_slow.lib", typical = "build/oduxc_port/views/oduxc_port_typical.lib", fast = "build/oduxc_port/views/oduxc_port_fast.lib" }

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/oduxc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oduxc.sdc"]

# ----------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"
