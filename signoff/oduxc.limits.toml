# ----------------------------------------------------------------------
# oduxc.limits.toml             Sign-off limits of the slice's top level
# ----------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 50000                       # twice the top's own estimate of 25,000

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail; the partition holds 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# line ports to the adjacent framers
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_pct = [0, 36]

[[timing.port]]
name = ["tx*"]
modes = ["func"]
output_pct = [0, 40]

# multiframe sync from the distant timing block
[[timing.port]]
name = ["mf_sync"]
modes = ["func"]
input_pct = [0, 55]

# OAM status
[[timing.port]]
name = ["oam_*"]
modes = ["func"]
output_pct = [0, 50]

# register ring, against ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# every port in scan shift, at the test interface's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained workload: least words per 1,000 cycles over six ports, both directions
[[goal]]
figure = "bench_port_words_per_kcycle"
min = 1000

# outline that follows from the partitions at 60% utilization: six in a
# row with channels of at most 12 um, and the spine above them
[[goal]]
figure = "die_area_um2"
max = 205000
