# ----------------------------------------------------------------------
# report_route.tcl              Timing, clocks and wiring of the routed design
# ----------------------------------------------------------------------
# The design is timed as sign-off times it: the final database with the
# extracted wires at each corner, and the committed constraints read
# afresh on the built tree.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set out $::env(ROUTE_REPORT_DIR)
file mkdir $out

set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $::env(PROJECT_SDC)]
set unmatched [lsearch -all -inline -regexp [split $sdc_log "\n"] {STA-03(6[0-9])|STA-0471|not found|does nothing}]
set file [open $out/sdc_unmatched.txt w]
puts $file [join $unmatched "\n"]
close $file

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_setup -verbose > $out/check_setup.rpt
tee -variable setup_log {check_setup -verbose}
set unconstrained 0
foreach line [split $setup_log "\n"] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
        set unconstrained $count
    }
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
report_clock_latency -digits 1 > $out/clock_latency.rpt
report_clock_skew -digits 1 > $out/clock_skew.rpt

# Earliest and latest rising arrival at the slow corner, and the skew
tee -variable latency_log {report_clock_latency -corner slow -digits 1}
tee -variable skew_log {report_clock_skew -corner slow -digits 1}
set clock_figures {}
set clock ""
set rising 0
foreach text [split $latency_log "\n"] {
    if {[regexp {^Clock (\S+)} $text -> clock]} {
        set rising 0
    } elseif {[string match "rise -> rise*" $text]} {
        set rising 1
    } elseif {$rising && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $text -> early late]} {
        dict set clock_figures "${clock}_latency_ps" "$early $late"
        set rising 0
    }
}
foreach text [split $skew_log "\n"] {
    regexp {^Clock (\S+)} $text -> clock
    if {[regexp {^\s*(-?[\d.]+) setup skew} $text -> skew]} {
        dict set clock_figures "${clock}_skew_ps" $skew
    }
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set illegal [catch {check_placement -verbose -report_file_name $out/placement.rpt}]

set macros 0
set macro_faults {}
set die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    incr macros
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend macro_faults "[$inst getName] outside the die"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "[$inst getName] is not fixed"
    }
}

set unconnected_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected_supply
        }
    }
}
set grid_faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
        puts "check_power_grid $net: $message"
        incr grid_faults
    }
}

set wiring_faults [check_wiring]
set routed [design_is_routed]
# A report that the checker did not write leaves the count unknown,
# which the flow check refuses.
file delete -force $out/drc.rpt
detailed_route -check_only -output_drc $out/drc.rpt -verbose 0
set drc unknown
if {[file exists $out/drc.rpt]} {
    set file [open $out/drc.rpt]
    set drc [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
set cells 0
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
set summary [open $out/summary.txt w]
proc line {file key value} { puts $file [format "%-26s %s" $key $value] }
line $summary design [$block getName]
line $summary die_um [format "%.1f x %.1f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
line $summary cells $cells
line $summary area_um2 [format "%.0f" $used]
line $summary utilization_pct [format "%.1f" [expr {100.0 * $used / $core_area}]]
foreach vt {L R SL} {
    line $summary "cells_${vt}VT_pct" [format "%.1f" [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
line $summary setup_wns_ps [format "%.1f" [worst_slack -max -corner slow]]
line $summary setup_tns_ps [format "%.1f" [total_negative_slack -max -corner slow]]
line $summary hold_wns_ps [format "%.1f" [worst_slack -min -corner fast]]
line $summary hold_tns_ps [format "%.1f" [total_negative_slack -min -corner fast]]
dict for {key value} $clock_figures {
    line $summary $key $value
}
line $summary unconstrained_endpoints $unconstrained
line $summary unmatched_constraints [llength $unmatched]
line $summary macros $macros
line $summary illegal_macros [llength $macro_faults]
line $summary placement_faults $illegal
line $summary unconnected_supply_pins $unconnected_supply
line $summary supply_grid_faults $grid_faults
line $summary wiring_faults $wiring_faults
line $summary routed $routed
line $summary router_violations $drc
close $summary
foreach fault $macro_faults {
    puts "macro: $fault"
}
