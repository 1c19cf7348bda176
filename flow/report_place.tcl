# ----------------------------------------------------------------------
# report_place.tcl              Timing, area and DEF of the placed design
# ----------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set out $::env(PLACE_REPORT_DIR)
file mkdir $out
estimate_parasitics -placement

# Timing at the slow corner, ideal clocks
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_setup -verbose > $out/check_setup.rpt

# Cells by threshold
set counts {L 0 R 0 SL 0 other 0}
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set summary [open $out/summary.txt w]
puts $summary [format "%-22s %s" design [$block getName]]
puts $summary [format "%-22s %.1f x %.1f um" core [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %.1f %%" utilization [expr {100.0 * $used / $core_area}]]
puts $summary [format "%-22s %.1f ps" setup_wns [worst_slack -max]]
puts $summary [format "%-22s %.1f ps" setup_tns [total_negative_slack -max]]
puts $summary [format "%-22s %.1f ps" hold_wns [worst_slack -min]]
foreach vt {L R SL} {
    puts $summary [format "%-22s %.1f %%" "cells ${vt}VT" [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
close $summary

write_def $out/[$block getName].def
