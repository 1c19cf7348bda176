# ----------------------------------------------------------------------
# utilization.tcl              Partition utilization and top channels
# ----------------------------------------------------------------------
# tclsh scripts/utilization.tcl LEVEL DEF LEF...
# At the partition: standard cells (taps, buffers, clock tree and hold
# cells included) and macros over the core, where the core is the box
# of the rows. Fillers and decaps only fill what is left and are not
# counted. At the top: the channels between the partitions in the row.
proc fail_now {level text} {
    puts "FAIL utilization $level: $text"
    exit 1
}

set level [lindex $argv 0]
set def   [lindex $argv 1]
set lefs  [lrange $argv 2 end]
set util_limit    [expr {[info exists ::env(UTIL_LIMIT)] ? $::env(UTIL_LIMIT) : 60.0}]
set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 12.0}]
set stage         [expr {[info exists ::env(UTIL_STAGE)] ? $::env(UTIL_STAGE) : "placed"}]
if {$level ni {oduxc_port oduxc} || $def eq "" || ![llength $lefs]} {
    fail_now $level "usage: utilization.tcl oduxc_port|oduxc DEF LEF..."
}

# ----------------------------------------------------------------------
# Sizes from the LEFs
# ----------------------------------------------------------------------
set sizes {}
set sites {}
foreach lef $lefs {
    if {[catch {open $lef} file]} {
        fail_now $level "cannot read '$lef'"
    }
    set kind ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(MACRO|SITE)\s+(\S+)} $line -> kind name]} {
            continue
        }
        if {$kind ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            if {$kind eq "MACRO"} {
                dict set sizes $name [list $width $height]
            } else {
                dict set sites $name [list $width $height]
            }
            set kind ""
        }
    }
    close $file
}

# ----------------------------------------------------------------------
# Rows and components from the DEF
# ----------------------------------------------------------------------
if {[catch {open $def} file]} {
    fail_now $level "cannot read '$def'"
}
set dbu        ""
set rows       0
set core       {}
set declared   -1
set listed     0
set inside     0
set placements {}
set masters    {}
while {[gets $file line] >= 0} {
    if {$inside == 0} {
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu]} {
            continue
        }
        if {[regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} $line -> site x y orient nx ny sx sy]} {
            if {![dict exists $sites $site]} {
                fail_now $level "row site $site is in no LEF"
            }
            lassign [dict get $sites $site] site_w site_h
            set x1 [expr {$x + ($sx ? $nx * $sx : round($site_w * $dbu))}]
            set y1 [expr {$y + ($sy ? $ny * $sy : round($site_h * $dbu))}]
            if {![llength $core]} {
                set core [list $x $y $x1 $y1]
            }
            lassign $core cx0 cy0 cx1 cy1
            set core [list [expr {min($cx0, $x)}] [expr {min($cy0, $y)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
            incr rows
            continue
        }
        if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
            set inside 1
        }
        continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set inside 2
        break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        incr listed
        dict incr masters $master
        set current [list $name $master]
        if {$master eq "oduxc_port"} {
            lappend placements [list $name {}]
        }
    }
    if {[regexp {\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> status x y orient]} {
        if {[lindex $current 1] eq "oduxc_port"} {
            lset placements end 1 [list $x $y $orient]
        }
    }
}
close $file
if {$dbu eq ""} {
    fail_now $level "no UNITS line in $def"
}
if {$inside != 2 || $listed != $declared} {
    fail_now $level "COMPONENTS of $def unread ($listed of $declared)"
}
proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------
if {$level eq "oduxc_port"} {
    if {!$rows} {
        fail_now $level "no rows in $def"
    }
    set cell_area  0.0
    set macro_area 0.0
    set cells      0
    set macros     0
    set left_out   0
    dict for {master count} $masters {
        if {[regexp {^(FILLER|DECAP)} $master]} {
            incr left_out $count
            continue
        }
        if {![dict exists $sizes $master]} {
            fail_now $level "master $master is in no LEF"
        }
        lassign [dict get $sizes $master] width height
        if {[regexp {_ASAP7_75t_} $master]} {
            set cell_area [expr {$cell_area + $count * $width * $height}]
            incr cells $count
        } else {
            set macro_area [expr {$macro_area + $count * $width * $height}]
            incr macros $count
        }
    }
    lassign $core x0 y0 x1 y1
    set core_w    [um [expr {$x1 - $x0}]]
    set core_h    [um [expr {$y1 - $y0}]]
    set core_area [expr {$core_w * $core_h}]
    set share     [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "%-12s standard cells %9.1f um2 %7d cells" $level $cell_area $cells]
    puts [format "%-12s macros         %9.1f um2 %7d macros" $level $macro_area $macros]
    puts [format "%-12s core           %9.1f um2 %.1f x %.1f um, %d fillers and decaps not counted" \
        $level $core_area $core_w $core_h $left_out]
    set figure [format "%.1f%% of the core, %s, against the routed limit of %.0f%% (%s)" $share $stage $util_limit $def]
    if {$share > $util_limit} {
        puts "FAIL utilization $level: $figure"
        exit 1
    }
    puts "PASS utilization $level: $figure"
    exit 0
}

# ----------------------------------------------------------------------
# Channels between the partitions at the top
# ----------------------------------------------------------------------
if {[llength $placements] < 2} {
    fail_now $level "[llength $placements] oduxc_port instances in $def, no channel to measure"
}
if {![dict exists $sizes oduxc_port]} {
    fail_now $level "oduxc_port is in no LEF"
}
lassign [dict get $sizes oduxc_port] width height
set boxes {}
foreach placement $placements {
    lassign $placement name where
    if {![llength $where]} {
        fail_now $level "$name is not placed"
    }
    lassign $where x y orient
    if {$orient in {E W FE FW}} {
        lassign [list $height $width] w h
    } else {
        lassign [list $width $height] w h
    }
    lappend boxes [list $name [um $x] [um $y] [expr {[um $x] + $w}] [expr {[um $y] + $h}]]
}
set boxes [lsort -real -index 1 $boxes]
set widest 0.0
set previous ""
foreach box $boxes {
    if {$previous ne ""} {
        set gap [expr {[lindex $box 1] - [lindex $previous 3]}]
        puts [format "%-12s channel %-8s %-8s %6.2f um" $level [lindex $previous 0] [lindex $box 0] $gap]
        if {$gap < 0} {
            fail_now $level "[lindex $previous 0] and [lindex $box 0] overlap"
        }
        set widest [expr {max($widest, $gap)}]
    }
    set previous $box
}
set figure [format "widest channel %.2f um of %d between %d partitions, limit %.0f um (%s)" \
    $widest [expr {[llength $boxes] - 1}] [llength $boxes] $channel_limit $def]
if {$widest > $channel_limit} {
    puts "FAIL channels $level: $figure"
    exit 1
}
puts "PASS channels $level: $figure"
