# ----------------------------------------------------------------------
# pdn.tcl                       Power grid of the port partition
# ----------------------------------------------------------------------
# M1 and M2 follow the rows, M5 and M6 form the mesh, and the M6 straps
# are the partition's power pins, which the top joins from M7.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Pin channels
# A channel's rows reached the nearest core strap over up to 4.7 um of
# M1 and M2 rail, and the hold buffers at the far end of one channel saw
# 1.07% of drop at sign-off. Each channel gets a pair of its own, placed
# where it stands furthest from the core pairs.
set block   [ord::get_db_block]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pair    [expr {0.12 + 0.072 + 0.12}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set east [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] - 1.0 - 0.2}]
    set west [expr {$east - 5.0 + 0.4}]
    set best_offset 0
    set best_gap -1
    for {set left $west} {$left + $pair <= $east} {set left [expr {$left + 0.054}]} {
        set offset [expr {$left - $core_x0 + 0.06}]
        set phase  [expr {fmod($offset - 0.3, 5.4)}]
        set gap    [expr {min($phase, 5.4 - $phase) - $pair}]
        if {$gap > $best_gap} {
            set best_gap $gap
            set best_offset $offset
        }
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
        -offset [format %.3f $best_offset] -number_of_straps 1
}

# Macro grid
# The macros' rails run east-west on M4. M5 straps across each macro
# pick them up and meet the partition's M6 mesh above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1 1 1 1}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
