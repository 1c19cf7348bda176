# ----------------------------------------------------------------------
# handoff_check.tcl             One hand-off SDC in a fresh timer session
# ----------------------------------------------------------------------
# Reads one level of the hand-off at one corner: the kit's LEF and
# Liberty, the level's LEF, Liberty views and netlist, its SPEF and one
# SDC, and prints what scripts/handoff_check.py judges: the messages
# of the SDC's reading between two marks, the unconstrained endpoints,
# and the worst setup and hold slack. Environment: CHECK_LEFS,
# CHECK_LIBS, CHECK_NETLIST, CHECK_TOP, CHECK_SPEF, CHECK_SDC.
foreach name [array names ::env SIGNOFF*] {
    puts "handoff_check: environment variable $name is set"
    exit 1
}
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    puts "handoff_check: a sign-off helper is loaded"
    exit 1
}
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

puts "handoff_check: reading begins"
if {[catch {read_sdc $::env(CHECK_SDC)} error]} {
    puts "handoff_check: read_sdc stopped: $error"
}
puts "handoff_check: reading ends"

puts "handoff_check: unconstrained begins"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "handoff_check: unconstrained ends"
puts "handoff_check: clocks [llength [all_clocks]]"
puts "handoff_check: endpoints [llength [sta::endpoints]]"
puts "handoff_check: setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts "handoff_check: hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
