# ----------------------------------------------------------------------
# handoff_extract.tcl           Parasitics of a routed level for hand-off
# ----------------------------------------------------------------------
# The routed DEF is read with the kit's LEF (and the partition's LEF at
# the top) and extracted with the kit's rules and the kit's via
# resistances, which the kit gives in kilohms by set_layer_rc -via lines
# in its RC settings; the database takes ohms. Runs in OpenROAD, whose
# extraction the sign-off command uses: the layout program's extraction
# of the same partition timed 5.7 ps worse in setup (runs/handoff-02).
# Environment: HANDOFF_LEFS, HANDOFF_DEF, HANDOFF_SPEF, PLATFORM_DIR.
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

set tech [ord::get_db_tech]
set count 0
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kohm]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "handoff_extract: the kit names via layer $name, which the database lacks" }
        $layer setResistance [expr {$kohm * 1000.0}]
        incr count
    }
}
close $rc
if {$count == 0} { error "handoff_extract: no via resistance found in the kit's RC settings" }
puts "handoff_extract: $count via layers given the kit's resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff_extract: wrote $::env(HANDOFF_SPEF)"
