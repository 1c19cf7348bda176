# ----------------------------------------------------------------------
# oduxc_common.toml             Sign-off settings of both revisions
# ----------------------------------------------------------------------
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
sdc  = ["constraints/oduxc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oduxc.sdc"]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_top_station.request_level", "u_top_station.ack_level", "u_top_station.armed"]
reason = "four-phase request and acknowledge levels of the ring station and the core side's armed level, each through a two-flop sync_bit; the ring side answers with an error while the core side is unarmed"

[[crossing]]
scheme = "qualified"
from   = ["u_top_station.hold_write", "u_top_station.hold_addr", "u_top_station.hold_wdata"]
to     = ["u_top_station.cfg_write", "u_top_station.cfg_addr", "u_top_station.cfg_wdata"]
reason = "the ring side holds the access while the request level is high; the core side copies it only after it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_top_station.core_error", "u_top_station.core_rdata"]
to     = ["u_top_station.reply_error", "u_top_station.reply_data"]
reason = "the core side writes read data and error only with a rising acknowledge and keeps them through its own reset, so they stay stable whenever the ring side, which takes them only when it sees the synchronized acknowledge, can take them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized in its own domain by a two-flop sync_bit"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
reason = "scan data into the partitions' chain heads: in func scan_en is held at 0, so no flop takes it, and shift mode times each chain on its own clock"

# ----------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"
