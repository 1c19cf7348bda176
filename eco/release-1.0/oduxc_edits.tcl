# ----------------------------------------------------------------------
# oduxc_edits.tcl               Counter ECO edits of the top
# ----------------------------------------------------------------------
# Names are those of the reduced revision's routed database (top-r06),
# which rebuilds byte for byte; eco_counters.tcl stops if any old
# connection differs. _03808_ is cfg_valid AND cfg_write of the top's
# station, _07991_ is cfg_valid AND NOT rst, which also makes cfg_hit.

# Clear on any access: the clear term loses cfg_write
set eco_moves {
    _12792_ A _03808_ _07991_
}

# Bit 0 takes the error of the clear cycle: the new clear (_07407_) and
# the error condition (_07416_) into the old next state
set eco_cells {
    eco_mferr_d0 AO21x1_ASAP7_75t_R {A1 _07407_ A2 _07416_ B _07429_ Y eco_mferr_d0_y}
}
set eco_loads {
    {u_mf_timing.error_count[0]$_SDFFE_PP0P_} D _07429_ eco_mferr_d0_y
}

# The new cell starts on its load
set eco_anchor {
    eco_mferr_d0 {u_mf_timing.error_count[0]$_SDFFE_PP0P_}
}
