# ----------------------------------------------------------------------
# flat_timing.tcl              Timing of the placed hierarchy, flat
# ----------------------------------------------------------------------
# Inputs from the environment: FLAT_DIR (netlists and SPEF of both
# levels), FLAT_LIBS (Liberty of one corner), FLAT_MODE and FLAT_REPORT.
set flat_dir $::env(FLAT_DIR)
set report   $::env(FLAT_REPORT)
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# both levels, the partition as a module of the top
read_verilog $flat_dir/oduxc_port.v
read_verilog $flat_dir/oduxc.v
link_design oduxc

read_sdc constraints/oduxc.sdc

# wires of the top, then of each partition instance
read_spef $flat_dir/oduxc.spef
for {set port 0} {$port < 6} {incr port} {
    read_spef -path u_port$port $flat_dir/oduxc_port.spef
}

# ======================================================================
# Reports
# ======================================================================
set out [open $report w]
puts $out [format "%-20s %.1f ps" setup_wns [worst_slack -max]]
puts $out [format "%-20s %.1f ps" setup_tns [total_negative_slack -max]]
puts $out [format "%-20s %.1f ps" hold_wns [worst_slack -min]]
close $out

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [file rootname $report].setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > [file rootname $report].hold.rpt
check_setup -verbose > [file rootname $report].check.rpt
