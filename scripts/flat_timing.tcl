# ----------------------------------------------------------------------
# flat_timing.tcl              Timing of the hierarchy, flat
# ----------------------------------------------------------------------
# Inputs from the environment: FLAT_DIR (netlists and SPEF of both
# levels), FLAT_LIBS (Liberty of one corner), FLAT_MODE and FLAT_REPORT.
# FLAT_TREE=1 propagates the built clock trees. FLAT_CHECK=setup or hold
# judges that slack and ends with PASS or FAIL; FLAT_EXTRA_SDC is read
# after the constraints.
proc flat_setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set flat_dir $::env(FLAT_DIR)
set report   $::env(FLAT_REPORT)
set check    [flat_setting FLAT_CHECK none]
set label    "flat timing $::env(FLAT_MODE) $check"
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
if {[flat_setting FLAT_TREE 0]} {
    set ::clock_tree_built 1
}

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# both levels, the partition as a module of the top
read_verilog $flat_dir/oduxc_port.v
read_verilog $flat_dir/oduxc.v
link_design oduxc

read_sdc constraints/oduxc.sdc
set extra [flat_setting FLAT_EXTRA_SDC ""]
if {$extra ne ""} {
    read_sdc $extra
}

# wires of the top, then of each partition instance
read_spef $flat_dir/oduxc.spef
for {set port 0} {$port < 6} {incr port} {
    read_spef -path u_port$port $flat_dir/oduxc_port.spef
}

# ======================================================================
# Reports
# ======================================================================
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set out [open $report w]
puts $out [format "%-20s %.1f ps" setup_wns $setup_wns]
puts $out [format "%-20s %.1f ps" setup_tns [total_negative_slack -max]]
puts $out [format "%-20s %.1f ps" hold_wns $hold_wns]
close $out

set stem [file rootname $report]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $stem.hold.rpt
check_setup -verbose > $stem.check.rpt

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# A slack that is not a number (no path timed) fails as a miss does.
if {$check eq "none"} {
    return
}
set slack [expr {$check eq "setup" ? $setup_wns : $hold_wns}]
if {![string is double -strict $slack] || $slack > 1e20} {
    puts "FAIL $label: no timed path ($slack)"
    exit 1
}
if {$slack < 0} {
    puts [format "FAIL %s: worst slack %.1f ps" $label $slack]
    exit 1
}
puts [format "PASS %s: worst slack %+.1f ps" $label $slack]
