# ----------------------------------------------------------------------
# pin_list.tcl                 Signal pins of a DEF as a table
# ----------------------------------------------------------------------
# Usage: tclsh scripts/pin_list.tcl DEF OUT
# One row per signal pin shape: name, direction, layer, the centre in
# microns and the die edge that the shape touches (or "inside").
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
    set layer ""
    set placed ""
    foreach {all lname x0 y0 x1 y1} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry] {
        set layer [list $lname $x0 $y0 $x1 $y1]
    }
    if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> px py orient]} {
        puts stderr "pin_list: pin $name is not placed"
        exit 1
    }
    if {$layer eq "" || $orient ne "N"} {
        puts stderr "pin_list: pin $name has no layer shape or is not in orientation N"
        exit 1
    }
    lassign $layer lname x0 y0 x1 y1
    set left   [expr {$px + $x0}]
    set right  [expr {$px + $x1}]
    set bottom [expr {$py + $y0}]
    set top    [expr {$py + $y1}]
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
    lappend rows [format "%s,%s,%s,%.3f,%.3f,%s" $name [string tolower $direction] $lname \
        [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}] $edge]
}
if {$entries != $count} {
    puts stderr "pin_list: $entries pins read, the PINS section declares $count"
    exit 1
}

set out [open $out_file w]
puts $out "name,direction,layer,x_um,y_um,edge"
puts $out [join [lsort $rows] "\n"]
close $out
puts "pin_list: [llength $rows] signal pins of $def_file in $out_file"
