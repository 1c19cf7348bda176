# ----------------------------------------------------------------------
# macros.tcl                    Buffer macros in one row at the north
# ----------------------------------------------------------------------
# The eight buffer macros stand in one row along the north edge, flush
# with the core's top. Each keeps its pins (west edge, M4) towards a
# channel of its own, about 5 um of rows between two 1 um halos.
# Positions are on the M4 track pitch in y, and in x on a 0.432 um grid
# (sites, M3 and M5 tracks) at 0.108 um past its lines. The router
# closed the pin edges of the macros that stood there and left 90 to
# 300 violations at each edge that stood elsewhere on the tracks.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        dict set macros [$inst getName] $inst
    }
}
if {[dict size $macros] != 8} {
    utl::error FLW 921 "macros: found [dict size $macros] fakeregfile_128x64, expected 8"
}
set master [[lindex [dict values $macros] 0] getMaster]

set track   0.048
set halo    1.0
set channel 5.0
set macro_w [ord::dbu_to_microns [$master getWidth]]
set macro_h [ord::dbu_to_microns [$master getHeight]]
set grid    0.432
set phase   0.108
set pitch   [expr {ceil(($macro_w + 2 * $halo + $channel) / $grid) * $grid}]
set x_start [expr {($core_x0 + $core_x1 - 8 * $pitch) / 2 + $channel + $halo}]
set x_start [expr {round(($x_start - $phase) / $grid) * $grid + $phase}]
set y       [expr {floor(($core_y1 - $macro_h) / $track) * $track}]

set index 0
foreach name [lsort -dictionary [dict keys $macros]] {
    set inst [dict get $macros $name]
    set x [expr {round(($x_start + $index * $pitch) * 1000) / 1000.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}
