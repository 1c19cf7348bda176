# ----------------------------------------------------------------------
# vt_mix.tcl                   Share of cells per threshold voltage
# ----------------------------------------------------------------------
# tclsh scripts/vt_mix.tcl LEVEL DEF [LIMIT_PCT]
# Taps, fillers and decaps carry no logic and are left out of the
# count; macros and partitions are counted apart.
proc fail_now {level text} {
    puts "FAIL vt mix $level: $text"
    exit 1
}

lassign $argv level def limit
if {$limit eq ""} {
    set limit 28.0
}
if {$level eq "" || $def eq ""} {
    fail_now "?" "usage: vt_mix.tcl LEVEL DEF \[LIMIT_PCT\]"
}
if {[catch {open $def} file]} {
    fail_now $level "cannot read '$def'"
}

# Components
set declared -1
set listed   0
set inside   0
set counts   [dict create LVT 0 RVT 0 SLVT 0]
set physical 0
set blocks   0
set unknown  {}
while {[gets $file line] >= 0} {
    if {!$inside} {
        if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
            set inside 1
        }
        continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set inside 2
        break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        continue
    }
    incr listed
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr counts [dict get {L LVT R RVT SL SLVT} $vt]
    } elseif {$master in {fakeregfile_128x64 oduxc_port}} {
        incr blocks
    } else {
        lappend unknown "$name ($master)"
    }
}
close $file

if {$inside != 2} {
    fail_now $level "no complete COMPONENTS section in $def"
}
if {$listed != $declared} {
    fail_now $level "$listed components read, $declared declared"
}
if {[llength $unknown]} {
    fail_now $level "[llength $unknown] components of no known Vt, such as [lindex $unknown 0]"
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    fail_now $level "no standard cells in $def"
}

# Shares
dict for {vt count} $counts {
    puts [format "%-12s %-5s %7d cells %6.1f%%" $level $vt $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set figure [format "SLVT %.1f%% of %d cells (limit %.0f%%), %d taps, fillers and decaps and %d macros or partitions not counted (%s)" \
    $share $cells $limit $physical $blocks $def]
if {$share > $limit} {
    puts "FAIL vt mix $level: $figure"
    exit 1
}
puts "PASS vt mix $level: $figure"
