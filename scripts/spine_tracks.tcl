# ----------------------------------------------------------------------
# spine_tracks.tcl              Free long-wire tracks across the spine
# ----------------------------------------------------------------------
# Counts the M4 and M6 tracks between the partitions' north edge and the
# core's north edge, and those that the supply via stacks under each M7
# strap, or a clock trunk with its double rule, take there. Every long
# wire crosses a strap each 10.8 um, so the strap column with the fewest
# free tracks gives the spine's capacity.
read_db $::env(SPINE_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

set spine_low 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "oduxc_port"} {
        set spine_low [expr {max($spine_low, [[$inst getBBox] yMax])}]
    }
}
set spine_high [[$block getCoreArea] yMax]
if {$spine_low == 0} {
    puts "FAIL spine tracks: no partition found"
    exit 1
}
puts [format "spine %.3f to %.3f um, %.3f um high" [expr {double($spine_low) / $dbu}] \
    [expr {double($spine_high) / $dbu}] [expr {double($spine_high - $spine_low) / $dbu}]]

# M7 straps in the spine
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            if {[$box yMax] <= $spine_low || [$box yMin] >= $spine_high} continue
            lappend straps [list [$box xMin] [$box xMax]]
        }
    }
}
set straps [lsort -integer -index 0 $straps]
if {[llength $straps] < 2} {
    puts "FAIL spine tracks: [llength $straps] M7 straps in the spine"
    exit 1
}

proc strap_of {x0 x1} {
    global straps
    set low 0
    set high [expr {[llength $straps] - 1}]
    while {$low <= $high} {
        set middle [expr {($low + $high) / 2}]
        lassign [lindex $straps $middle] s0 s1
        if {$x1 <= $s0} {
            set high [expr {$middle - 1}]
        } elseif {$x0 >= $s1} {
            set low [expr {$middle + 1}]
        } else {
            return $middle
        }
    }
    return -1
}

# Track grid of each horizontal layer
set grids {}
foreach layer {M4 M6} {
    set tech_layer [$tech findLayer $layer]
    set ys [lsort -integer [[$block findTrackGrid $tech_layer] getGridY]]
    set first [lindex $ys 0]
    set step  [expr {[lindex $ys 1] - $first}]
    set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
    set count 0
    foreach y $ys {
        if {$y - [$tech_layer getWidth] / 2 >= $spine_low && $y + [$tech_layer getWidth] / 2 <= $spine_high} {
            incr count
        }
    }
    dict set grids $layer [list $first $step $reach $count]
}

# Taken tracks by strap and layer
set taken [dict create]
proc take {strap layer y0 y1} {
    global taken grids spine_low spine_high
    if {$strap < 0 || ![dict exists $grids $layer]} return
    lassign [dict get $grids $layer] first step reach
    set low  [expr {max($y0 - $reach, $spine_low)}]
    set high [expr {min($y1 + $reach, $spine_high)}]
    for {set k [expr {($low - $first) / $step + 1}]} {$first + $k * $step < $high} {incr k} {
        dict set taken $strap $layer $k 1
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMax] <= $spine_low || [$box yMin] >= $spine_high} continue
                set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                foreach part $parts {
                    set layer [[$part getTechLayer] getName]
                    if {$layer ni {M4 M6}} continue
                    take [strap_of [$part xMin] [$part xMax]] $layer [$part yMin] [$part yMax]
                }
            }
        }
    } elseif {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        set shape  [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [$shape getDX] <= [$shape getDY]} continue
            set tech_layer [$shape getTechLayer]
            set rule  [[$net getNonDefaultRule] getLayerRule $tech_layer]
            set extra [expr {$rule eq "NULL" ? 0 : [$rule getSpacing] - [$tech_layer getSpacing]}]
            for {set index 0} {$index < [llength $straps]} {incr index} {
                lassign [lindex $straps $index] s0 s1
                if {$s1 > [$shape xMin] && $s0 < [$shape xMax]} {
                    take $index [$tech_layer getName] [expr {[$shape yMin] - $extra}] [expr {[$shape yMax] + $extra}]
                }
            }
        }
    }
}

# The strap with the fewest free tracks
set worst -1
set worst_free 0
for {set index 0} {$index < [llength $straps]} {incr index} {
    set free 0
    foreach layer {M4 M6} {
        set used [expr {[dict exists $taken $index $layer] ? [dict size [dict get $taken $index $layer]] : 0}]
        incr free [expr {[lindex [dict get $grids $layer] 3] - $used}]
    }
    if {$worst < 0 || $free < $worst_free} {
        set worst $index
        set worst_free $free
    }
}
set height [expr {double($spine_high - $spine_low) / $dbu}]
puts [format "%d M7 straps; the tightest at x %.3f um" [llength $straps] [expr {double([lindex $straps $worst 0]) / $dbu}]]
foreach layer {M4 M6} {
    set count [lindex [dict get $grids $layer] 3]
    set used [expr {[dict exists $taken $worst $layer] ? [dict size [dict get $taken $worst $layer]] : 0}]
    puts [format "%-3s tracks %5d  taken %5d  free %5d  (%.1f free a um)" $layer $count $used \
        [expr {$count - $used}] [expr {($count - $used) / $height}]]
}
puts [format "free long-wire tracks %d, %.1f a um" $worst_free [expr {$worst_free / $height}]]
