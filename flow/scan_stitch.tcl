# ----------------------------------------------------------------------
# scan_stitch.tcl               Scan chains stitched by location
# ----------------------------------------------------------------------
# SCAN_CHAINS names each clock port and the chains it gets, for example
# "core_clk:0-9 ring_clk:10". A domain's flops are split into bands of
# equal count from south to north, one band a chain; each chain runs
# east through the lower half of its band and back west through the
# upper half, so it starts and ends near the west edge. SDFHx1 shifts
# through QN, so every flop inverts, and the record lists each chain's
# length and order for the shift simulation.
set block [ord::get_db_block]

# A first placement, where the flow skipped it because all pins are fixed
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            set placed 1
            break
        }
    }
}
if {!$placed} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock port of a net, through buffers, inverters and clock gates
proc scan_clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock domain
set domains {}
set unknown {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        lappend unknown [$inst getName]
        continue
    }
    dict lappend domains $clock $inst
}
if {[llength $unknown]} {
    utl::error FLW 941 "scan_stitch: [llength $unknown] scan flops with no clock port, such as [lindex $unknown 0]"
}

# Chains per domain
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock range
    lassign [split $range -] first last
    if {$last eq ""} {
        set last $first
    }
    if {![dict exists $domains $clock]} {
        utl::error FLW 942 "scan_stitch: no scan flop is clocked from $clock"
    }
    dict set chains $clock [list $first $last]
}
foreach clock [dict keys $domains] {
    if {![dict exists $chains $clock]} {
        utl::error FLW 943 "scan_stitch: SCAN_CHAINS gives no chain to the flops of $clock"
    }
}

# First stage of a synchronizer: its D comes from a flop of another clock
proc scan_sync_first {inst clock_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set name [[$iterm getInst] getName]
            if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne [dict get $clock_of [$inst getName]]} {
                return 1
            }
        }
    }
    return 0
}

set clock_of {}
dict for {clock insts} $domains {
    foreach inst $insts {
        dict set clock_of [$inst getName] $clock
    }
}

set order {}
dict for {clock span} $chains {
    lassign $span first last
    set count  [expr {$last - $first + 1}]
    set flops  [lsort -integer -index 2 [lmap inst [dict get $domains $clock] { list $inst {*}[scan_center $inst] }]]
    set total  [llength $flops]
    set size   [expr {int(ceil($total / double($count)))}]
    if {$size > $::env(SCAN_MAX_FLOPS)} {
        utl::error FLW 944 "scan_stitch: $total flops of $clock need chains of $size, over $::env(SCAN_MAX_FLOPS)"
    }
    for {set k 0} {$k < $count} {incr k} {
        set band  [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
        set split [expr {[llength $band] / 2}]
        set out   [lsort -integer -index 1 [lrange $band 0 [expr {$split - 1}]]]
        set back  [lsort -integer -decreasing -index 1 [lrange $band $split end]]
        set chain [lmap item [concat $out $back] { lindex $item 0 }]

        # A chain must not end on a synchronizer's first stage
        if {[scan_sync_first [lindex $chain end] $clock_of]} {
            set swap [expr {[llength $chain] - 2}]
            while {$swap >= 0 && [scan_sync_first [lindex $chain $swap] $clock_of]} {
                incr swap -1
            }
            if {$swap < 0} {
                utl::error FLW 947 "scan_stitch: chain [expr {$first + $k}] holds synchronizer stages only"
            }
            set chain [concat [lreplace $chain $swap $swap] [list [lindex $chain $swap]]]
        }
        dict set order [expr {$first + $k}] [list $clock $chain]
    }
}

# Stitch
proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 945 "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

file mkdir $::env(SCAN_RECORD)
set record [open $::env(SCAN_RECORD)/chains.txt w]
set listing [open $::env(SCAN_RECORD)/order.txt w]
puts $record [format "%-6s %-10s %7s %11s  %s" chain clock flops inversions "first .. last"]

foreach k [lsort -integer [dict keys $order]] {
    lassign [dict get $order $k] clock chain

    set previous [scan_port_net $block "scan_in\[$k\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [scan_output_net $block $inst]
        puts $listing "$k [$inst getName]"
    }

    # The RTL ties the scan output low; the tie and its buffer go
    set out [$block findBTerm "scan_out\[$k\]"]
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|TIE)} [[$cell getMaster] getName]]} {
                set input [expr {[string match TIE* [[$cell getMaster] getName]] ? "NULL" : [[$cell findITerm A] getNet]}]
                odb::dbInst_destroy $cell
                if {$input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                    odb::dbInst_destroy [[lindex [$input getITerms] 0] getInst]
                    odb::dbNet_destroy $input
                }
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $out connect $previous

    set count [llength $chain]
    puts $record [format "%-6d %-10s %7d %11d  %s .. %s" $k $clock $count $count [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $record
close $listing
utl::info FLW 946 "scan_stitch: [dict size $order] chains written to $::env(SCAN_RECORD)/chains.txt"

# The scan-inserted netlist, frozen for the outline revision, which lays
# out this netlist again without a new synthesis, swap or stitch. The
# DEF keeps the outline and pins that the revision's sign-off compares.
set frozen $::env(SCAN_RECORD)/$::env(DESIGN_NAME)_scan
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $frozen.v
write_def $frozen.def
utl::info FLW 948 "scan_stitch: scan-inserted netlist written to $frozen.v"
