# ----------------------------------------------------------------------
# oduxc_port_edits.tcl          Counter ECO edits of the partition
# ----------------------------------------------------------------------
# Names are those of the reduced revision's routed database (port-r04),
# which rebuilds byte for byte; eco_counters.tcl stops if any old
# connection differs. _15045_ is cfg_valid AND cfg_write of the station,
# _43120_ is cfg_valid AND NOT rst, and each NAND2 below gives the
# inverted clear of one counter to all sixteen bits.

# Clear on any access: the clear terms of both counters lose cfg_write
set eco_moves {
    _62308_ A _15045_ _43120_
    _62259_ A _15045_ _43120_
}

# Bit 0 takes the event of the clear cycle: the inverted clear and the
# inverted event (register outputs) into a NOR2, ORed into the old next
# state. The clear already holds NOT rst.
set eco_cells {
    eco_slip_take NOR2x1_ASAP7_75t_R {A _32330_ B _12538_ Y eco_slip_take_y}
    eco_slip_d0   OR2x2_ASAP7_75t_R  {A eco_slip_take_y B _32343_ Y eco_slip_d0_y}
    eco_crc_take  NOR2x1_ASAP7_75t_R {A _32281_ B _12537_ Y eco_crc_take_y}
    eco_crc_d0    OR2x2_ASAP7_75t_R  {A eco_crc_take_y B _32293_ Y eco_crc_d0_y}
}
set eco_loads {
    {slip_count[0]$_SDFFE_PP0P_} D _32343_ eco_slip_d0_y
    {crc_count[0]$_SDFFE_PP0P_}  D _32293_ eco_crc_d0_y
}

# Each new cell starts on its load
set eco_anchor {
    eco_slip_take {slip_count[0]$_SDFFE_PP0P_}
    eco_slip_d0   {slip_count[0]$_SDFFE_PP0P_}
    eco_crc_take  {crc_count[0]$_SDFFE_PP0P_}
    eco_crc_d0    {crc_count[0]$_SDFFE_PP0P_}
}
