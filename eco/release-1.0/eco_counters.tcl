# ----------------------------------------------------------------------
# eco_counters.tcl              Counter ECO on a routed database
# ----------------------------------------------------------------------
# Environment: ECO_START (routed database of the reduced revision),
# ECO_EDITS (the level's edit table), ECO_SDC, RESULTS_DIR, FILL_CELLS,
# ECO_THREADS. Writes RESULTS_DIR/5_route.odb and 5_route.sdc for the
# flow's final stage.
set start $::env(ECO_START)
read_db $start
set block [ord::get_db_block]
source $::env(ECO_EDITS)

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc eco_iterm {inst pin} {
    set found [[ord::get_db_block] findInst $inst]
    if {$found eq "NULL"} { error "eco: no instance $inst" }
    set iterm [$found findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $inst/$pin" }
    return $iterm
}

# Every edit is checked against the database before any is made
foreach {inst pin old new} $eco_moves {
    set net [[eco_iterm $inst $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $old} {
        error "eco: $inst/$pin is not on $old, the database differs from the edit table"
    }
    eco_net $new
}
foreach {name master pins} $eco_cells {
    if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists already" }
    if {[[ord::get_db] findMaster $master] eq "NULL"} { error "eco: no master $master" }
}

# Pin moves
set touched {}
foreach {inst pin old new} $eco_moves {
    set iterm [eco_iterm $inst $pin]
    $iterm disconnect
    $iterm connect [eco_net $new]
    lappend touched $old $new
    puts "eco: $inst/$pin moved from $old to $new"
}

# New cells, each placed on its load and legalized below
foreach {name master pins} $eco_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin netname} $pins {
        set net [$block findNet $netname]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $netname]
            $net setSigType SIGNAL
        }
        [$inst findITerm $pin] connect $net
        lappend touched $netname
    }
    puts "eco: $name ($master) added"
}
foreach {inst pin old new} $eco_loads {
    set iterm [eco_iterm $inst $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $old} {
        error "eco: $inst/$pin is not on $old, the database differs from the edit table"
    }
    $iterm disconnect
    $iterm connect [eco_net $new]
    lappend touched $old $new
    puts "eco: $inst/$pin moved from $old to $new"
}
global_connect

# Placement: every placed cell stays, the new cells take free sites
# next to their loads once fill is taken out
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach {name master pins} $eco_cells {
    set inst [$block findInst $name]
    set anchor [$block findInst [dict get $eco_anchor $name]]
    set box [$anchor getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach {name master pins} $eco_cells {
    set inst [$block findInst $name]
    set anchor [$block findInst [dict get $eco_anchor $name]]
    lassign [$inst getLocation] x y
    lassign [$anchor getLocation] ax ay
    puts [format "eco: %s at (%.3f, %.3f) um, %.3f um from %s" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [expr {(abs($x - $ax) + abs($y - $ay)) / 1000.0}] [$anchor getName]]
}
filler_placement $::env(FILL_CELLS)
global_connect

# Routing: the touched nets only, the rest of the wiring as it was
set touched [lsort -unique $touched]
global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco: [llength $touched] nets rerouted: [join $touched {, }]"
detailed_route -verbose 1
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
