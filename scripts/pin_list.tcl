# ----------------------------------------------------------------------
# pin_list.tcl                 Signal pins of a DEF as a table
# ----------------------------------------------------------------------
# Usage: tclsh scripts/pin_list.tcl DEF OUT
# One row per signal pin shape: name, direction, layer, the centre in
# microns, the die edge that the shape touches (or "inside") and the
# shape's rectangle in microns, absolute. Every shape of every port of a
# pin gets a row of its own.
lassign $argv def_file out_file
if {$def_file eq "" || $out_file eq ""} {
    puts stderr "usage: tclsh scripts/pin_list.tcl DEF OUT"
    exit 2
}
# Header lines and the PINS section, read line by line
set file [open $def_file]
set dbu ""
set die ""
set count ""
set section ""
set in_pins 0
while {[gets $file line] >= 0} {
    if {$in_pins} {
        if {[string match "END PINS*" $line]} {
            break
        }
        append section $line "\n"
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
        set dbu $value
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^PINS (\d+) ;} $line -> value]} {
        set count $value
        set in_pins 1
    }
}
close $file

if {$dbu eq "" || $die eq "" || $count eq ""} {
    puts stderr "pin_list: $def_file lacks UNITS, DIEAREA or PINS"
    exit 1
}
lassign $die die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Shape corners carry as many decimals as one database unit needs
set decimals 3
while {$decimals < 6 && (10 ** $decimals) % $dbu != 0} {
    incr decimals
}
set corner_format "%.${decimals}f"

set rows {}
set entries 0
foreach entry [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
        continue
    }
    incr entries
    if {[regexp {\+ SPECIAL} $entry]} {
        continue
    }
    if {![regexp {\+ DIRECTION (\S+)} $entry -> direction]} {
        set direction NONE
    }
    if {[regexp {\+ (POLYGON|VIA)\M} $entry -> kind]} {
        puts stderr "pin_list: pin $name has a $kind shape, which this table cannot hold"
        exit 1
    }

    # Ports: each with its own shapes and placement
    set segments [regsub -all {\+\s*PORT\M} $entry "\x01"]
    set segments [split $segments "\x01"]
    set shapes 0
    foreach segment $segments {
        set layers [regexp -all {\+\s*LAYER\M} $segment]
        set found [regexp -all -inline \
            {\+\s*LAYER\s+(\S+)(?:\s+\+\s*(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
            $segment]
        set placed [regexp {\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $segment -> px py orient]
        if {$layers == 0 && !$placed} {
            continue
        }
        if {[llength $found] != 6 * $layers} {
            puts stderr "pin_list: pin $name has a layer shape that cannot be read"
            exit 1
        }
        if {!$placed} {
            puts stderr "pin_list: pin $name is not placed"
            exit 1
        }
        if {$layers == 0 || $orient ne "N"} {
            puts stderr "pin_list: pin $name has no layer shape or is not in orientation N"
            exit 1
        }

        foreach {all lname x0 y0 x1 y1} $found {
            set left   [expr {$px + min($x0, $x1)}]
            set right  [expr {$px + max($x0, $x1)}]
            set bottom [expr {$py + min($y0, $y1)}]
            set top    [expr {$py + max($y0, $y1)}]
            if {$bottom <= $die_y0} {
                set edge south
            } elseif {$top >= $die_y1} {
                set edge north
            } elseif {$left <= $die_x0} {
                set edge west
            } elseif {$right >= $die_x1} {
                set edge east
            } else {
                set edge inside
            }
            set corners {}
            foreach value [list $left $bottom $right $top] {
                lappend corners [format $corner_format [expr {double($value) / $dbu}]]
            }
            lappend rows [format "%s,%s,%s,%.3f,%.3f,%s,%s" $name [string tolower $direction] $lname \
                [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}] $edge \
                [join $corners ","]]
            incr shapes
        }
    }
    if {$shapes == 0} {
        puts stderr "pin_list: pin $name is not placed"
        exit 1
    }
}
if {$entries != $count} {
    puts stderr "pin_list: $entries pins read, the PINS section declares $count"
    exit 1
}

set out [open $out_file w]
puts $out "name,direction,layer,x_um,y_um,edge,x0_um,y0_um,x1_um,y1_um"
puts $out [join [lsort $rows] "\n"]
close $out
puts "pin_list: [llength $rows] signal pin shapes of $def_file in $out_file"
