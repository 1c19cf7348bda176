# ----------------------------------------------------------------------
# check_floorplan.tcl           Placed design against floorplan and scan
# ----------------------------------------------------------------------
# Run in openroad with CHECK_LEVEL (oduxc_port or oduxc), CHECK_DEF (the
# placed DEF), CHECK_CONFIG (the level's config.mk) and CHECK_LEFS (the
# technology LEF first). Every failed rule is printed; the exit status
# is 1 if any failed or if the inputs cannot be read.
proc fail_now {text} {
    puts "CHECK ERROR: $text"
    exit 1
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_CONFIG CHECK_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_now "$name is not set"
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {oduxc_port oduxc}} {
    fail_now "unknown level $level"
}
foreach path [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF) $::env(CHECK_CONFIG)]] {
    if {![file readable $path]} {
        fail_now "cannot read $path"
    }
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail_now "no design in $::env(CHECK_DEF)"
}
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

set failures 0
proc verdict {rule problems} {
    if {[llength $problems]} {
        incr ::failures
        puts [format "FAIL  %-28s %d problems" $rule [llength $problems]]
        foreach problem [lrange $problems 0 9] {
            puts "        $problem"
        }
    } else {
        puts [format "PASS  %-28s" $rule]
    }
}

proc setting {key} {
    if {![dict exists $::settings $key]} {
        fail_now "CHECK_CONFIG has no $key"
    }
    dict get $::settings $key
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
set expected_top   [dict get {oduxc_port M6 oduxc M7} $level]
set expected_power [dict get {oduxc_port M6 oduxc M9} $level]
set problems {}
if {[setting MAX_ROUTING_LAYER] ne $expected_top} {
    lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $expected_top"
}
if {[setting MIN_ROUTING_LAYER] ne "M2"} {
    lappend problems "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER], not M2"
}
set top_level [[$tech findLayer $expected_top] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply && [$layer getName] ne $expected_power} {
                lappend problems "supply pin [$bterm getName] on [$layer getName], not $expected_power"
            } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
                lappend problems "pin [$bterm getName] on [$layer getName], above $expected_top"
            }
        }
    }
}
verdict "routing layers" $problems

# ----------------------------------------------------------------------
# Utilization and keep-outs
# ----------------------------------------------------------------------
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set blocks {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend blocks $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "      utilization %.1f%% of a %.1f x %.1f um core" $utilization [um [$core dx]] [um [$core dy]]]
set problems {}
if {$level eq "oduxc_port" && $utilization > 60.0} {
    lappend problems [format "utilization %.1f%% over 60%%" $utilization]
}
if {![llength $cells]} {
    lappend problems "no placed cells"
}
foreach inst $cells {
    if {![$inst isPlaced]} {
        lappend problems "[$inst getName] is not placed"
    }
}
verdict "utilization" $problems

set halo [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set problems {}
foreach macro $blocks {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend problems "[$inst getName] inside the keep-out of [$macro getName]"
        }
    }
}
verdict "macro keep-outs" $problems

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
proc pin_x {bterm} { set box [$bterm getBBox]; um [expr {([$box xMin] + [$box xMax]) / 2}] }
proc pin_y {bterm} { set box [$bterm getBBox]; um [expr {([$box yMin] + [$box yMax]) / 2}] }

proc signal_pins {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found $bterm
        }
    }
    if {![llength $found]} {
        lappend ::problems "no port matches $pattern"
    }
    return $found
}

proc expect_side {pattern side {from 0} {to 1e9}} {
    foreach bterm [signal_pins $pattern] {
        set at [expr {$side in {south north} ? [pin_x $bterm] : [pin_y $bterm]}]
        if {[pin_side $bterm] ne $side || $at < $from || $at > $to} {
            lappend ::problems [format "%s at %.2f %.2f, not on the %s edge between %.1f and %.1f" \
                [$bterm getName] [pin_x $bterm] [pin_y $bterm] $side $from $to]
        }
    }
}

proc expect_bit_order {bus} {
    set previous -1e9
    for {set bit 0} {[set bterm [$::block findBTerm "$bus\[$bit\]"]] ne "NULL"} {incr bit} {
        if {[pin_x $bterm] <= $previous} {
            lappend ::problems "$bus\[$bit\] is not east of the bit before it"
        }
        set previous [pin_x $bterm]
    }
}

set problems {}
set half [expr {$die_w / 2}]
if {$level eq "oduxc_port"} {
    expect_side rx_* south 0 $half
    expect_side tx_* south $half $die_w
    expect_bit_order rx_data
    expect_bit_order tx_data
    foreach pattern {rdq_* rdd_* mf_start cal_* stat_* core_rst ring_rst} {
        expect_side $pattern north
    }
    expect_side core_clk north [expr {0.45 * $die_w}] [expr {0.55 * $die_w}]
    foreach pattern {ring_in_* ring_clk scan_*} {
        expect_side $pattern west
    }
    expect_side ring_out_* east
} else {
    # West pins stay below the strip that the outline revision cedes, so
    # the bound is 80% of the base revision's height in both revisions
    set west_top [expr {0.80 * [setting PIN_HEIGHT]}]
    foreach pattern {ring_* rst_n scan_*} {
        expect_side $pattern west 0 $west_top
    }
    foreach pattern {mf_sync oam_*} {
        expect_side $pattern north
    }
    expect_side core_clk north [expr {0.45 * $die_w}] [expr {0.55 * $die_w}]

    # Line pins under their partition, rx in its west half, tx in its east
    set partitions {}
    foreach inst $blocks {
        if {[[$inst getMaster] getName] eq "oduxc_port" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
            dict set partitions $index $inst
        }
    }
    foreach index [lsort -integer [dict keys $partitions]] {
        set box [[dict get $partitions $index] getBBox]
        set x0  [um [$box xMin]]
        set x1  [um [$box xMax]]
        set mid [expr {($x0 + $x1) / 2}]
        expect_side rx${index}_* south $x0 $mid
        expect_side tx${index}_* south $mid $x1
        expect_bit_order rx${index}_data
        expect_bit_order tx${index}_data
    }
}
verdict "pin sides and order" $problems

# ----------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------
set problems {}
if {$level eq "oduxc_port"} {
    set rams [lmap inst $blocks { expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]} }]
    if {[llength $rams] != 8} {
        lappend problems "[llength $rams] fakeregfile_128x64, not 8"
    }
    set site_x [um [$core xMin]]
    foreach ram $rams {
        set box  [$ram getBBox]
        set name [$ram getName]
        if {[$ram getOrient] ne "R0"} {
            lappend problems "$name is [$ram getOrient], not R0 with pins west"
        }
        if {[$ram getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is not fixed"
        }
        if {abs([um [expr {[$core yMax] - [$box yMax]}]]) > 1.0} {
            lappend problems "$name does not reach the north edge of the core"
        }
        if {[$box yMin] % round(0.048 * $dbu) != 0} {
            lappend problems "$name is off the M4 track pitch"
        }
        if {([$box xMin] - [$core xMin]) % round(0.054 * $dbu) != 0} {
            lappend problems "$name is off the site grid"
        }
        # A channel of its own before the pin edge
        foreach other $blocks {
            if {$other eq $ram} continue
            set near [$other getBBox]
            if {[$near xMax] > [$box xMin] - round(4.5 * $dbu) && [$near xMin] < [$box xMin] && [$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]} {
                lappend problems "[$other getName] stands in the pin channel of $name"
            }
        }
    }
} else {
    set ports [lmap inst $blocks { expr {[[$inst getMaster] getName] eq "oduxc_port" ? $inst : [continue]} }]
    if {[llength $ports] != 6} {
        lappend problems "[llength $ports] oduxc_port instances, not 6"
    }
    set row [lsort -real -index 0 [lmap inst $ports { list [um [[$inst getBBox] xMin]] $inst }]]
    set previous ""
    foreach item $row {
        set inst [lindex $item 1]
        set box  [$inst getBBox]
        if {[$inst getOrient] ne "R0"} {
            lappend problems "[$inst getName] is [$inst getOrient], not R0"
        }
        if {[um [$box yMin]] > 10.0} {
            lappend problems "[$inst getName] does not stand on the south edge"
        }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            if {$gap < 5.0 || $gap > 12.0} {
                lappend problems [format "channel of %.2f um between %s and %s" $gap [$previous getName] [$inst getName]]
            }
            regexp {(\d+)\D*$} [$previous getName] -> west_index
            regexp {(\d+)\D*$} [$inst getName] -> east_index
            if {$east_index <= $west_index} {
                lappend problems "[$inst getName] stands west of [$previous getName]"
            }
        }
        set previous $inst
    }
}
verdict "macros" $problems

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and scan outputs that a net reaches through buffers and
# inverters, each with the number of inverters on the way
proc scan_readers {net} {
    set flops {}
    set ports {}
    set todo [list [list $net 0]]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item net inverters
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend ports [list [$bterm getName] $inverters] }
        }
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend flops [list $inst $inverters]
            } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
                lappend todo [list [[$inst findITerm Y] getNet] [expr {$inverters + [string match INV* $master]}]]
            }
        }
    }
    list $flops $ports
}

set problems {}
set on_chain {}
set record {}
set order {}
set clock_of {}
set scan_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        dict set clock_of [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        lappend problems "[$inst getName] is a $master, not a scan flop"
    }
}

set expected {}
foreach entry [setting SCAN_CHAINS] {
    lassign [split $entry :] clock range
    lassign [split $range -] first last
    if {$last eq ""} { set last $first }
    for {set k $first} {$k <= $last} {incr k} { dict set expected $k $clock }
}
set limit [setting SCAN_MAX_FLOPS]
if {$limit > 2000} {
    lappend problems "SCAN_MAX_FLOPS is $limit, over 2,000"
}

dict for {k clock} $expected {
    set in [$block findBTerm "scan_in\[$k\]"]
    set out [$block findBTerm "scan_out\[$k\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
        lappend problems "no port scan_in\[$k\] or scan_out\[$k\]"
        continue
    }
    set net [$in getNet]
    set length 0
    set inversions 0
    set last ""
    set ended 0
    while {1} {
        lassign [scan_readers $net] next ports
        if {[llength $ports] == 1 && ![llength $next] && [lindex $ports 0 0] eq "scan_out\[$k\]"} {
            incr inversions [lindex $ports 0 1]
            set ended 1
            break
        }
        if {[llength $next] != 1 || [llength $ports]} {
            lappend problems "chain $k branches or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        incr inversions [lindex $next 0 1]
        set next [list [lindex $next 0 0]]
        set last [lindex $next 0]
        if {[dict exists $on_chain [$last getName]]} {
            lappend problems "chain $k meets [$last getName] a second time"
            break
        }
        dict set on_chain [$last getName] $k
        incr length
        lappend order [format "%-6d %7d %s" $k $length [$last getName]]
        incr inversions
        if {[dict get $clock_of [$last getName]] ne $clock} {
            lappend problems "chain $k ($clock) holds [$last getName] of [dict get $clock_of [$last getName]]"
        }
        set net [[$last findITerm QN] getNet]
    }
    if {!$ended} {
        lappend problems "chain $k does not end at scan_out\[$k\]"
    }
    if {$length > 2000} {
        lappend problems "chain $k holds $length flops, over 2,000"
    }
    # The last flop must not be a synchronizer's first stage
    if {$last ne ""} {
        set d_net [[$last findITerm D] getNet]
        if {$d_net ne "NULL"} {
            foreach iterm [$d_net getITerms] {
                set source [[$iterm getInst] getName]
                if {[$iterm isOutputSignal] && [dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
                    lappend problems "chain $k ends on the synchronizer stage [$last getName]"
                }
            }
        }
    }
    puts [format "      chain %-3d %-9s %5d flops %5d inversions" $k $clock $length $inversions]
    lappend record [format "%-6d %-10s %7d %11d" $k $clock $length $inversions]
}
if {[dict size $on_chain] != $scan_flops} {
    lappend problems "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
}
verdict "scan chains" $problems

# Chains as placed, for the shift simulation
if {[info exists ::env(CHECK_SCAN_RECORD)] && $::env(CHECK_SCAN_RECORD) ne ""} {
    file mkdir [file dirname $::env(CHECK_SCAN_RECORD)]
    set out [open $::env(CHECK_SCAN_RECORD) w]
    puts $out [format "%-6s %-10s %7s %11s" chain clock flops inversions]
    puts $out [join $record "\n"]
    close $out
}

# Flops of each chain in order from scan_in, for the comparison of the
# two revisions
if {[info exists ::env(CHECK_SCAN_ORDER)] && $::env(CHECK_SCAN_ORDER) ne ""} {
    file mkdir [file dirname $::env(CHECK_SCAN_ORDER)]
    set out [open $::env(CHECK_SCAN_ORDER) w]
    puts $out [format "%-6s %7s %s" chain position flop]
    puts $out [join $order "\n"]
    close $out
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $level FAILED, $failures rules"
    exit 1
}
puts "check_floorplan: $level passed"
exit 0
