# ----------------------------------------------------------------------
# flat_export.tcl              Placed netlist and wire estimate of a level
# ----------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set out $::env(FLAT_DIR)
file mkdir $out
set name [[ord::get_db_block] getName]

estimate_parasitics -placement -spef_file $out/$name.spef
write_verilog $out/$name.v
