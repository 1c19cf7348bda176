# ----------------------------------------------------------------------
# oduxc_port.sdc                Timing constraints of one port partition
# ----------------------------------------------------------------------
# The mode comes from SIGNOFF_MODE (func or shift); the flow times func.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "oduxc_port.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
set core_period [expr {$mode eq "func" ? 714.0 : 10000.0}]
set ring_period [expr {$mode eq "func" ? 5000.0 : 10000.0}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The buffer macros have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------
# Scan enable is held low in func and high in shift, so that each mode
# times only its own path through the scan flops and clock gates.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
# Views of the partition are written without the port driver, which
# would otherwise be counted into every arc of the model.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------
# core_clk: line interface
# ----------------------------------------------------------------------
# The top's line pins sit straight below the partition's, so the top
# keeps 4% of the period for its short wire and port buffer on top of
# the 36% and 40% that the framers take.
set line_in   [get_ports {rx_data[*] rx_valid rx_frame rx_mframe}]
set line_out  [get_ports {tx_data[*] tx_valid tx_frame tx_mframe}]

# ----------------------------------------------------------------------
# core_clk: crossbar, timing, status and reset
# ----------------------------------------------------------------------
# North ports meet registers in the spine's centre, up to 480 um away.
# With a repeater every 100 um that wire takes about 190 ps at SS, and
# with the spine register's clock-to-output and setup the top needs
# about 250 ps. The top gets 55% of the period (393 ps), which leaves
# it margin for detours round the channels, and the partition keeps 45%.
set north_in  [get_ports {rdq_in_* rdd_in_* mf_start cal_slot[*] cal_standby cal_lock cal_swap core_rst}]
set north_out [get_ports {rdq_out_* rdd_out_* cal_valid cal_port[*] stat_*}]

# ----------------------------------------------------------------------
# ring_clk: register ring and its reset
# ----------------------------------------------------------------------
set ring_in   [get_ports {ring_in_data[*] ring_in_valid ring_rst}]
set ring_out  [get_ports {ring_out_data[*] ring_out_valid}]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
if {$mode eq "func"} {
    set_input_delay  {*}$core -max [expr {0.40 * $core_period}] $line_in
    set_input_delay  {*}$core -min 0 $line_in
    set_output_delay {*}$core -max [expr {0.44 * $core_period}] $line_out
    set_output_delay {*}$core -min 0 $line_out

    set_input_delay  {*}$core -max [expr {0.55 * $core_period}] $north_in
    set_input_delay  {*}$core -min 0 $north_in
    set_output_delay {*}$core -max [expr {0.55 * $core_period}] $north_out
    set_output_delay {*}$core -min 0 $north_out

    set_input_delay  {*}$ring -max [expr {0.45 * $ring_period}] $ring_in
    set_input_delay  {*}$ring -min 0 $ring_in
    set_output_delay {*}$ring -max [expr {0.45 * $ring_period}] $ring_out
    set_output_delay {*}$ring -min 0 $ring_out
} else {
    set test_budget [expr {0.40 * $core_period}]
    set core_in  [concat $line_in $north_in]
    set core_out [concat $line_out $north_out]
    set_input_delay  {*}$core -max $test_budget $core_in
    set_input_delay  {*}$core -min 0 $core_in
    set_output_delay {*}$core -max $test_budget $core_out
    set_output_delay {*}$core -min 0 $core_out

    set_input_delay  {*}$ring -max $test_budget $ring_in
    set_input_delay  {*}$ring -min 0 $ring_in
    set_output_delay {*}$ring -max $test_budget $ring_out
    set_output_delay {*}$ring -min 0 $ring_out
}

# ----------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------
# Chains 0 to 9 shift on core_clk and chain 10 on ring_clk, each at 40%
# of its clock's period; scan_en reaches flops and gates of both.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set core_test [expr {0.40 * $core_period}]
set ring_test [expr {0.40 * $ring_period}]

set_input_delay  {*}$core -max $core_test [concat $core_scan_in [get_ports scan_en]]
set_input_delay  {*}$core -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core -max $core_test $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay  {*}$ring -max $ring_test [get_ports {scan_in[10]}]
set_input_delay  {*}$ring -min 0 [get_ports {scan_in[10]}]
set_input_delay  {*}$ring -max $ring_test [get_ports scan_en] -add_delay
set_input_delay  {*}$ring -min 0 [get_ports scan_en] -add_delay
set_output_delay {*}$ring -max $ring_test [get_ports {scan_out[10]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[10]}]

if {$mode eq "func"} {
    # Scan inputs reach only SI pins, whose data counts in shift alone, so
    # in func they get the shift period; a false path would leave the
    # chain heads without any check.
    set_max_delay 10000 -from [get_ports {scan_in[*]}]
    # The chain ends carry shift data only, so scan outputs have no
    # functional path while scan_en is held low.
    set_false_path -to [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
# ring_clk and core_clk are asynchronous. Every crossing is a request or
# acknowledge level into a two-flop sync_bit, or address, data and read
# data that are held while the synchronized level is steady. One core
# period bounds their wires, well inside the two destination cycles that
# the synchronizer takes; hold is meaningless across the two clocks.
set_max_delay -ignore_clock_latency 714 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The same bound from the ring side into the core side.
set_max_delay -ignore_clock_latency 714 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check across the asynchronous crossing, core to ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check across the asynchronous crossing, ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
