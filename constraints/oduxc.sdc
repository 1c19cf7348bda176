# ----------------------------------------------------------------------
# oduxc.sdc                     Timing constraints of the slice's top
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
    error "oduxc.sdc: unknown mode $mode"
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
# Views of the slice are written without the port driver, which would
# otherwise be counted into every arc of the model.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------
set line_in   [get_ports {rx*_data[*] rx*_valid rx*_frame rx*_mframe}]
set line_out  [get_ports {tx*_data[*] tx*_valid tx*_frame tx*_mframe}]
set timing_in [get_ports mf_sync]
set oam_out   [get_ports oam_*]
set ring_in   [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out  [get_ports {ring_out_data[*] ring_out_valid}]
set resets    [get_ports {rst_n ring_rst_n}]

# Scan chain k of port p is scan_in[3 + 11p + k]; k = 10 and the top's
# chain 2 shift on ring_clk, all others on core_clk.
set ring_chains [list 2]
for {set p 0} {$p < 6} {incr p} {
    lappend ring_chains [expr {3 + 11 * $p + 10}]
}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set k 0} {$k < 69} {incr k} {
    if {$k in $ring_chains} {
        lappend ring_scan_in  [get_ports "scan_in\[$k\]"]
        lappend ring_scan_out [get_ports "scan_out\[$k\]"]
    } else {
        lappend core_scan_in  [get_ports "scan_in\[$k\]"]
        lappend core_scan_out [get_ports "scan_out\[$k\]"]
    }
}

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# The layout may ask more of the ports than their budgets, for the
# partitions' registers, which the top alone does not see.
set setup_margin 0.0
set hold_margin  0.0
if {[info exists ::env(PORT_SETUP_MARGIN)]} {
    set setup_margin $::env(PORT_SETUP_MARGIN)
}
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
    set hold_margin $::env(PORT_HOLD_MARGIN)
}
set in_min  [expr {-$hold_margin}]

if {$mode eq "func"} {
    set_input_delay  {*}$core -max [expr {0.36 * $core_period}] $line_in
    set_input_delay  {*}$core -min $in_min $line_in
    set_output_delay {*}$core -max [expr {0.40 * $core_period + $setup_margin}] $line_out
    set_output_delay {*}$core -min 0 $line_out

    # mf_sync feeds a register of the top, which the hold margin does not
    # concern; with it, hold buffers left the input 3.3 ps short of setup
    # when timed flat (project-checks-05)
    set_input_delay  {*}$core -max [expr {0.55 * $core_period}] $timing_in
    set_input_delay  {*}$core -min 0 $timing_in
    set_output_delay {*}$core -max [expr {0.50 * $core_period + $setup_margin}] $oam_out
    set_output_delay {*}$core -min 0 $oam_out

    set_input_delay  {*}$ring -max [expr {0.45 * $ring_period}] $ring_in
    set_input_delay  {*}$ring -min $in_min $ring_in
    set_output_delay {*}$ring -max [expr {0.45 * $ring_period + $setup_margin}] $ring_out
    set_output_delay {*}$ring -min 0 $ring_out
} else {
    set test_budget [expr {0.40 * $core_period}]
    set core_in  [concat $line_in $timing_in]
    set core_out [concat $line_out $oam_out]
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
set core_test [expr {0.40 * $core_period}]
set ring_test [expr {0.40 * $ring_period}]

set_input_delay  {*}$core -max $core_test [concat $core_scan_in [get_ports scan_en]]
set_input_delay  {*}$core -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core -max $core_test $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay  {*}$ring -max $ring_test $ring_scan_in
set_input_delay  {*}$ring -min 0 $ring_scan_in
set_input_delay  {*}$ring -max $ring_test [get_ports scan_en] -add_delay
set_input_delay  {*}$ring -min 0 [get_ports scan_en] -add_delay
set_output_delay {*}$ring -max $ring_test $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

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
# Asynchronous resets
# ----------------------------------------------------------------------
# rst_n and ring_rst_n change without a clock and enter a sync_bit in
# their own domain. They get the test budget in both modes, so that
# check_setup sees them, and the bounds below replace the clocked check.
set core_reset [expr {0.40 * $core_period}]
set ring_reset [expr {0.40 * $ring_period}]
set_input_delay {*}$core -max $core_reset [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max $ring_reset [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Beyond its budget at the pin, the core reset reaches its synchronizer
# within one core period, far inside the two cycles of the synchronizer.
set_max_delay -ignore_clock_latency [expr {$core_reset + 714}] -from [get_ports rst_n]
# The same bound for the ring reset beyond its own budget.
set_max_delay -ignore_clock_latency [expr {$ring_reset + 714}] -from [get_ports ring_rst_n]
# No hold check on a reset that changes without a clock.
set_false_path -hold -from $resets

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
# ring_clk and core_clk are asynchronous. Every crossing is a request or
# acknowledge level into a two-flop sync_bit, or address, data and read
# data that are held while the synchronized level is steady. One core
# period bounds their wires, well inside the two destination cycles that
# the synchronizer takes.
set_max_delay -ignore_clock_latency 714 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The same bound from the ring side into the core side.
set_max_delay -ignore_clock_latency 714 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check across the asynchronous crossing, core to ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check across the asynchronous crossing, ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
