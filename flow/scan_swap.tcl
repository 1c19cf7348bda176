# ----------------------------------------------------------------------
# scan_swap.tcl                 Replace plain flops by scan flops
# ----------------------------------------------------------------------
# Each DFFHQN of synthesis becomes an SDFHx1 of the same threshold. Both
# give QN, so D, CLK and QN keep their nets; SE joins scan_en and SI
# stays open until the chains are stitched after global placement.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    utl::error FLW 901 "scan_swap: no net on port scan_en"
}
set scan_en_net [$scan_en_port getNet]

set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
        lappend plain $inst
    }
}

set swapped 0
foreach inst $plain {
    regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt
    set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set name   [$inst getName]
    set nets   {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en_net
    incr swapped
}

# Flops left without a scan twin
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
utl::info FLW 902 "scan_swap: $swapped flops replaced by SDFHx1, [llength $left] sequential cells left"
foreach line [lrange $left 0 19] {
    puts "  not swapped: $line"
}
