# ----------------------------------------------------------------------
# pins.tcl                      Pin placement of the port partition
# ----------------------------------------------------------------------
# Ports are found by name pattern and spread evenly, in bit order, over
# a stretch of one edge. Pins on the south and north edges are on M5,
# those on the west and east edges on M4.
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]]
        if {![llength $found]} {
            utl::error FLW 911 "pins: no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

proc place_along {names edge from to} {
    set die   [[ord::get_db_block] getDieArea]
    set die_w [ord::dbu_to_microns [$die dx]]
    set die_h [ord::dbu_to_microns [$die dy]]
    set count [llength $names]
    set step  [expr {($to - $from) / double($count)}]
    set layer [expr {$edge in {south north} ? "M5" : "M4"}]
    for {set i 0} {$i < $count} {incr i} {
        set at [expr {$from + ($i + 0.5) * $step}]
        switch $edge {
            south { set location [list $at 0] }
            north { set location [list $at $die_h] }
            west  { set location [list 0 $at] }
            east  { set location [list $die_w $at] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
    }
}

# South edge: line ports, ingress west and egress east
set half [expr {$die_w / 2}]
place_along [port_names {rx_data[*] rx_valid rx_frame rx_mframe}] south 2 [expr {$half - 2}]
place_along [port_names {tx_data[*] tx_valid tx_frame tx_mframe}] south [expr {$half + 2}] [expr {$die_w - 2}]

# North edge: buffer read side west, egress east, clock at the centre
place_along [port_names {rdq_in_* rdd_out_*}] north 2 [expr {$half - 4}]
place_pin -pin_name core_clk -layer M5 -location [list $half $die_h] -force_to_die_boundary
place_along [port_names {core_rst ring_rst mf_start cal_slot[*] cal_standby cal_lock cal_swap cal_valid cal_port[*] stat_* rdq_out_* rdd_in_*}] north [expr {$half + 4}] [expr {$die_w - 2}]

# West and east edges: the ring passes straight through at one height.
# Heights count from the base revision's outline (PIN_HEIGHT), so that
# the shorter partition of the outline revision keeps these pins.
set pin_h     $::env(PIN_HEIGHT)
set ring_low  [expr {0.45 * $pin_h}]
set ring_high [expr {0.60 * $pin_h}]
place_along [port_names {ring_in_data[*] ring_in_valid}] west $ring_low $ring_high
place_along [port_names {ring_out_data[*] ring_out_valid}] east $ring_low $ring_high
place_pin -pin_name ring_clk -layer M4 -location [list 0 [expr {$ring_high + 2}]] -force_to_die_boundary

# West edge below the ring: scan
set scan_names [list scan_en]
foreach name [port_names {scan_in[*]}] {
    lappend scan_names $name [string map {scan_in scan_out} $name]
}
place_along $scan_names west [expr {0.25 * $pin_h}] [expr {$ring_low - 2}]
