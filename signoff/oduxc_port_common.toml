# ----------------------------------------------------------------------
# oduxc_port_common.toml        Sign-off settings of both revisions
# ----------------------------------------------------------------------
# The gate-level runs hold the partition's final netlist, and its entries
# run took 8 to 12 minutes on a machine shared with three other sign-off
# runs; the final netlist's ran past the 20-minute time-out (signoff-11).
patience = 2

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
# Port budgets of the partition
# ----------------------------------------------------------------------
# Shares of the port's clock period. The line ports take the framers'
# budget and 4% for the top's wire below the partition; the north ports
# leave 55% to the spine's wire and register at the centre.
[[timing.port]]
name      = ["rx_*"]
modes     = ["func"]
input_pct = [0, 40]

[[timing.port]]
name       = ["tx_*"]
modes      = ["func"]
output_pct = [0, 44]

[[timing.port]]
name      = ["rdq_in_*", "rdd_in_*", "mf_start", "cal_slot*", "cal_standby", "cal_lock", "cal_swap", "core_rst"]
modes     = ["func"]
input_pct = [0, 55]

[[timing.port]]
name       = ["rdq_out_*", "rdd_out_*", "cal_valid", "cal_port*", "stat_*"]
modes      = ["func"]
output_pct = [0, 55]

[[timing.port]]
name       = ["ring_in_*", "ring_rst", "ring_out_*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_station.request_level", "u_station.ack_level", "u_station.armed"]
reason = "four-phase request and acknowledge levels of the ring station and the core side's armed level, each through a two-flop sync_bit; the ring side answers with an error while the core side is unarmed"

[[crossing]]
scheme = "qualified"
from   = ["u_station.hold_write", "u_station.hold_addr", "u_station.hold_wdata"]
to     = ["u_station.cfg_write", "u_station.cfg_addr", "u_station.cfg_wdata"]
reason = "the ring side holds the access while the request level is high; the core side copies it only after it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_station.core_error", "u_station.core_rdata"]
to     = ["u_station.reply_error", "u_station.reply_data"]
reason = "the core side writes read data and error only with a rising acknowledge and keeps them through its own reset, so they stay stable whenever the ring side, which takes them only when it sees the synchronized acknowledge, can take them"

# ----------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"
