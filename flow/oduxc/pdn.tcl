# ----------------------------------------------------------------------
# pdn.tcl                       Power grid of the slice's top
# ----------------------------------------------------------------------
# Rows follow M1 and M2 and reach the M7 straps by via stacks. M3 to M6
# carry no straps, since the spine's wires need their tracks; the stacks
# under each M7 strap still take about one M4 track in six there. M7
# straps cross the partitions and join their M6 pins, and M8 and M9
# carry power over the whole die.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6  -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6  -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
# The stack's V6 arrays under the M7 straps packed their cuts 34 nm
# apart, against the 45 nm that the rules ask (60,353 sign-off markers).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Their M6 pins meet the M7 straps; the cut pitch keeps the vias 45 nm
# apart, which the default packing misses.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells oduxc_port -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
