# ----------------------------------------------------------------------
# tapcell.tcl                   Well taps and end caps, macros included
# ----------------------------------------------------------------------
# Rows are cut around each macro by its halo. The tap command leaves row
# pieces under 14 um without a tap, such as the pin channels between
# macros, so every row that still has none gets one at its west end.
set tap_master $::env(TAP_CELL_NAME)

tapcell \
    -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]

set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {$found} continue

    set tap [odb::dbInst_create $block $master "TAP_ROW_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
}
utl::info FLW 931 "tapcell: $added rows without a tap got one"
