# ----------------------------------------------------------------------
# scan_enable.tcl               Port buffer and tree root for scan_en
# ----------------------------------------------------------------------
# The port buffering skips scan_en, which the constraints hold by case
# analysis, so it gets its buffer here, beside its pin. The later design
# repair builds the tree to the scan flops and clock gates behind it.
set block [ord::get_db_block]
set port  [$block findBTerm scan_en]
set net   [$port getNet]
lassign [$port getFirstPinLocation] found x y

set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_en_port -net_name scan_en_tree]
set_dont_touch $buffer
