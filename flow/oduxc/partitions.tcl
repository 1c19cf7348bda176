# ----------------------------------------------------------------------
# partitions.tcl                Six port partitions along the south edge
# ----------------------------------------------------------------------
# Port 0 stands at the west. Origins are on a 0.432 um grid, the common
# multiple of the site width and the M4 and M5 pitches, so the
# partitions' pins meet the top's tracks.
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_w [ord::dbu_to_microns [$die dx]]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "oduxc_port"} {
        if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
            utl::error FLW 951 "partitions: no port number in [$inst getName]"
        }
        dict set partitions $index $inst
    }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5}} {
    utl::error FLW 952 "partitions: expected oduxc_port instances for ports 0 to 5, found [dict keys $partitions]"
}

set grid    0.432
set channel $::env(PARTITION_CHANNEL)
set width   [ord::dbu_to_microns [[[dict get $partitions 0] getMaster] getWidth]]
set pitch   [expr {$width + $channel}]
set x_start [expr {($die_w - 6 * $pitch + $channel) / 2}]
set y       $::env(PARTITION_Y)

dict for {index inst} $partitions {
    set x [expr {round(($x_start + $index * $pitch) / $grid) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
