# ----------------------------------------------------------------------
# clock_skew.tcl               Insertion delay and skew, flat hierarchy
# ----------------------------------------------------------------------
# Run in the timing tool. CLOCK_LOAD names the script that reads and
# constrains the design, by default the flat timing of the hierarchy.
# The insertion delay of a clock pin is its latest rising arrival, with
# the late derate; the skew of a clock is the spread of those arrivals
# over every flop and macro clock pin that it reaches, top and
# partitions together.
proc fail_now {text} {
    puts "FAIL clock tree: $text"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set load             [setting CLOCK_LOAD scripts/flat_timing.tcl]
set insertion_limit  [setting INSERTION_LIMIT 650.0]
set skew_limit       [setting SKEW_LIMIT 120.0]
set macro_masters    [setting CLOCK_MACROS fakeregfile_128x64]
set fanout_limit     [setting CLOCK_FANOUT_LIMIT 200]

# CLOCK_TREE_BUILT tells the constraints that the tree exists, so that
# they propagate the clocks.
if {[setting CLOCK_TREE_BUILT 0]} {
    set ::clock_tree_built 1
}
if {[catch {source $load} message]} {
    fail_now "cannot load the design with $load: $message"
}
set clocks [all_clocks]
if {![llength $clocks]} {
    fail_now "no clock is defined"
}

# ----------------------------------------------------------------------
# Clock pins of flops and macros
# ----------------------------------------------------------------------
set sinks [all_registers -clock_pins]
foreach master $macro_masters {
    set macros [get_cells -quiet -hierarchical -filter "ref_name == $master"]
    if {[llength $macros]} {
        set sinks [concat $sinks [get_pins -of_objects $macros -filter "is_clock==1"]]
    }
}
set unique {}
foreach pin $sinks {
    dict set unique [get_full_name $pin] $pin
}
set sinks [dict values $unique]
set count [llength $sinks]
if {!$count} {
    fail_now "no flop or macro clock pin found"
}

# A built tree is propagated and leaves no net driving hundreds of
# clock pins. Either sign of its absence stops the check.
set missing {}
set ideal   {}
foreach clock $clocks {
    if {![get_property $clock is_propagated]} {
        lappend ideal [get_full_name $clock]
    }
}
if {[llength $ideal]} {
    lappend missing "[join $ideal { and }] ideal"
}
set loads {}
foreach pin $sinks {
    dict incr loads [get_full_name [get_nets -of_objects $pin]]
}
set widest [lrange [lsort -integer -decreasing -stride 2 -index 1 $loads] 0 1]
if {[lindex $widest 1] > $fanout_limit} {
    lappend missing "net [lindex $widest 0] drives [lindex $widest 1] clock pins, over $fanout_limit"
}
if {[llength $missing]} {
    fail_now "no clock tree yet, [join $missing {, }], in the timing of $count flop and macro clock pins"
}

# ----------------------------------------------------------------------
# Arrivals by clock and region
# ----------------------------------------------------------------------
set unclocked {}
set figures   {}
foreach pin $sinks {
    set name       [get_full_name $pin]
    set pin_clocks [get_property $pin clocks]
    set arrival    [get_property $pin arrival_max_rise]
    set early      [get_property $pin arrival_min_rise]
    if {![llength $pin_clocks] || ![string is double -strict $arrival] || abs($arrival) > 1e9
        || ![string is double -strict $early] || abs($early) > 1e9} {
        lappend unclocked $name
        continue
    }
    set region [expr {[regexp {^(u_port\d+)/} $name -> instance] ? $instance : "top"}]
    foreach clock $pin_clocks {
        set key [list [get_full_name $clock] $region]
        if {![dict exists $figures $key]} {
            dict set figures $key [list 0 $arrival $name $arrival $name $early]
        }
        lassign [dict get $figures $key] sinks_seen low low_pin high high_pin earliest
        if {$arrival < $low}  { set low  $arrival; set low_pin  $name }
        if {$arrival > $high} { set high $arrival; set high_pin $name }
        set earliest [expr {min($earliest, $early)}]
        dict set figures $key [list [incr sinks_seen] $low $low_pin $high $high_pin $earliest]
    }
}
if {[llength $unclocked]} {
    fail_now "[llength $unclocked] clock pins reached by no clock, such as [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------
# Verdict per clock
# ----------------------------------------------------------------------
puts [format "%-10s %-8s %7s %9s %9s" clock region pins "min ps" "max ps"]
set failed 0
foreach clock [lmap clock $clocks { get_full_name $clock }] {
    set total 0
    set low   ""
    set high  ""
    set first ""
    foreach key [lsort [dict keys $figures [list $clock *]]] {
        lassign [dict get $figures $key] sinks_seen region_low low_pin region_high high_pin region_first
        puts [format "%-10s %-8s %7d %9.1f %9.1f" $clock [lindex $key 1] $sinks_seen $region_low $region_high]
        incr total $sinks_seen
        if {$low eq "" || $region_low < $low} { set low $region_low; set early $low_pin }
        if {$high eq "" || $region_high > $high} { set high $region_high; set late $high_pin }
        if {$first eq "" || $region_first < $first} { set first $region_first }
    }
    if {!$total} {
        puts "FAIL clock tree $clock: reaches no flop or macro clock pin"
        incr failed
        continue
    }
    # The skew is judged on the late arrivals alone. The spread against
    # the early arrivals, which adds the derates, is printed beside it.
    set skew [expr {$high - $low}]
    set figure [format "insertion delay %.1f ps at most (limit %.0f), skew %.1f ps (limit %.0f, %.1f ps with the early derate) over %d pins, latest %s, earliest %s" \
        $high $insertion_limit $skew $skew_limit [expr {$high - $first}] $total $late $early]
    if {$high > $insertion_limit || $skew > $skew_limit} {
        puts "FAIL clock tree $clock: $figure"
        incr failed
    } else {
        puts "PASS clock tree $clock: $figure"
    }
}
if {$failed} {
    fail_now "$failed of [llength $clocks] clocks over their limits"
}
puts "PASS clock tree: every clock within $insertion_limit ps insertion delay and $skew_limit ps skew"
exit 0
