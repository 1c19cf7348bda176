# ----------------------------------------------------------------------
# pins.tcl                      Pin placement of the slice's top
# ----------------------------------------------------------------------
# Line pins stand straight below the partition pin they feed. West pins
# keep to the lower 80% of the edge, below the strip that the outline
# revision cedes, with margin: they end at 75% of the base revision's
# height (PIN_HEIGHT), so that both revisions place them alike.
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]]
        if {![llength $found]} {
            utl::error FLW 961 "pins: no port matches $pattern"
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
            north { set location [list $at $die_h] }
            west  { set location [list 0 $at] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
    }
}

# South edge: each line pin below its partition pin
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "oduxc_port"} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    foreach name [port_names [list rx${index}_* tx${index}_*]] {
        set inner [regsub {^(rx|tx)\d+_} $name {\1_}]
        set iterm [$inst findITerm $inner]
        if {$iterm eq "NULL"} {
            utl::error FLW 962 "pins: [$inst getName] has no pin $inner for $name"
        }
        lassign [$iterm getAvgXY] found x y
        place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $x] 0] -force_to_die_boundary
    }
}

# North edge: clock at the centre, timing and status beside it
set centre [expr {$die_w / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_h] -force_to_die_boundary
place_along [port_names {mf_sync}] north [expr {$centre - 8}] [expr {$centre - 2}]
place_along [port_names {oam_*}] north [expr {$centre + 2}] [expr {$centre + 20}]

# West edge: ring and resets, then scan, all below 75% of the height
set west_names [port_names {ring_clk ring_rst_n rst_n ring_in_* ring_out_* scan_en}]
foreach name [port_names {scan_in[*]}] {
    lappend west_names $name [string map {scan_in scan_out} $name]
}
set pin_h $::env(PIN_HEIGHT)
place_along $west_names west [expr {0.05 * $pin_h}] [expr {0.75 * $pin_h}]
