# ----------------------------------------------------------------------
# clock_trunk.tcl               Wide rule and upper layers for the trunks
# ----------------------------------------------------------------------
# In this kit M6 runs east-west and M7 north-south, so the trunks run
# along the spine on M6 and drop to the partitions on M7. Double width
# halves their resistance over up to 480 um of spine, and double
# spacing keeps the buses beside them off the clock edges.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
}

# A trunk net reaches no register or clock gate, only tree cells and
# the partitions' clock pins.
set trunks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && [$master isSequential]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        lappend trunks [$net getName]
    }
}
foreach name $trunks {
    assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers M6-M7 $trunks
utl::info FLW 973 "clock trunk: [llength $trunks] nets on M6 and M7 with the double rule"
