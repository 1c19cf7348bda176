# ----------------------------------------------------------------------
# clock_tree_pre.tcl            Clock wires and macro pins before the tree
# ----------------------------------------------------------------------
# Clock wires are estimated on the layer they are routed on, not at the
# platform's 51 ohm/um for every clock net.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The tree's own buffers may be of a threshold that the repairs may not
# use. They leave the stage's dont-use list, which the tree builder reads
# after this hook, and the whole list is set again once the tree stands.
set ::layout_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(CLOCK_BUFFERS)]} {
    set kept {}
    foreach pattern $::env(DONT_USE_CELLS) {
        set matches 0
        foreach buffer $::env(CLOCK_BUFFERS) {
            if {[string match $pattern $buffer]} {
                set matches 1
            }
        }
        if {!$matches} {
            lappend kept $pattern
        }
    }
    set ::env(DONT_USE_CELLS) $kept
}

# The tree builder would put macros that share a clock net with
# registers on a tree of their own, clocked apart from the registers.
# Such macro clock pins leave the net while the tree is built and rejoin
# it afterwards. A macro clocked through its own clock gate stays on: the
# gate is balanced as a branch of the register tree only while it has
# its loads, and left without them it became a leaf that drove the
# macros unbuffered, 350 ps after the registers.
set ::macro_clock_pins {}
if {[info exists ::env(CLOCK_MACRO_MASTERS)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::env(CLOCK_MACRO_MASTERS)} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            set gated 0
            set registers 0
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[$other isOutputSignal] && [string match ICG* [$master getName]]} {
                    set gated 1
                } elseif {[$other isInputSignal] && ![$master isBlock] && [$master isSequential]} {
                    set registers 1
                }
            }
            if {$registers && !$gated} {
                lappend ::macro_clock_pins [list $iterm $net]
                $iterm disconnect
            }
        }
    }
}
utl::info FLW 971 "clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"
