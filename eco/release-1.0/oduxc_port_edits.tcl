# ----------------------------------------------------------------------
# oduxc_port_edits.tcl          Counter ECO edits of the partition
# ----------------------------------------------------------------------
# Names are those of the reduced revision's routed database (port-r03),
# which rebuilds byte for byte; eco_counters.tcl stops if any old
# connection differs. _14096_ is NAND(cfg_valid, cfg_write) from the
# registers' inverted outputs, and _12268_ the inverted cfg_valid.

# Clear on any access: the clear terms of both counters lose cfg_write
set eco_moves {
    _62713_ C2 _14096_ _12268_
    _62715_ A2 _14096_ _12268_
    _62663_ C1 _14096_ _12268_
    _62665_ A2 _14096_ _12268_
}

# Bit 0 takes the event of the clear cycle: cfg_valid, the select
# (_29876_, _29880_ inverted), the event (register outputs inverted)
# and the reset (net3939 inverted) into the old next state
set eco_cells {
    eco_slip_take NOR3x1_ASAP7_75t_R {A _12268_ B _29876_ C _12536_ Y eco_slip_take_y}
    eco_slip_d0   AO21x1_ASAP7_75t_R {A1 eco_slip_take_y A2 net3939 B _32494_ Y eco_slip_d0_y}
    eco_crc_take  NOR3x1_ASAP7_75t_R {A _12268_ B _29880_ C _12535_ Y eco_crc_take_y}
    eco_crc_d0    AO21x1_ASAP7_75t_R {A1 eco_crc_take_y A2 net3939 B _32444_ Y eco_crc_d0_y}
}
set eco_loads {
    {slip_count[0]$_SDFFE_PP0P_} D _32494_ eco_slip_d0_y
    {crc_count[0]$_SDFFE_PP0P_}  D _32444_ eco_crc_d0_y
}

# Each new cell starts on its load
set eco_anchor {
    eco_slip_take {slip_count[0]$_SDFFE_PP0P_}
    eco_slip_d0   {slip_count[0]$_SDFFE_PP0P_}
    eco_crc_take  {crc_count[0]$_SDFFE_PP0P_}
    eco_crc_d0    {crc_count[0]$_SDFFE_PP0P_}
}
