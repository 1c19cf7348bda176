# ----------------------------------------------------------------------
# oduxc_port.limits.toml        Sign-off limits of one port partition
# ----------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 94000                       # twice the partition's estimate of 47,000

[limits]
ir_drop_pct = 1.0                   # the partition's share of the 3% per rail; the top holds 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

# core clock, 1.40 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

# register ring clock, 200 MHz, asynchronous to core_clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# scan shift, 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# outline at 60% utilization, from RTL freeze: the routed partition's
# cells and macros (10,905 um2 at freeze) over a core of about 18,200 um2
[[goal]]
figure = "die_area_um2"
max = 18750
