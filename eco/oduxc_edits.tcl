# ----------------------------------------------------------------------
# oduxc_edits.tcl               Counter ECO edits of the top
# ----------------------------------------------------------------------
# Names are those of the reduced revision's routed database (top-r07),
# which rebuilds byte for byte; eco_counters.tcl stops if any old
# connection differs. _03811_ is cfg_valid AND cfg_write of the top's
# station, _01343_ the inverted cfg_valid, _07958_ cfg_valid AND NOT rst,
# and _12808_ gives the inverted clear to all sixteen bits.

# The clear takes cfg_valid from a new inverter, not from _07958_: the
# reset's buffer tree in front of _07958_ cost the clear 142 ps of setup.
# The bits' next states hold NOT rst already.
set eco_moves {}

# Bit 0 takes the error of the clear cycle: the access with NOT rst, the
# select (_07424_) and the error condition (_07485_) into the old next
# state
set eco_cells {
    eco_cfg_valid INVx2_ASAP7_75t_R  {A _01343_ Y eco_cfg_valid_y}
    eco_mferr_d0  AO31x2_ASAP7_75t_R {A1 _07958_ A2 _07424_ A3 _07485_ B _07491_ Y eco_mferr_d0_y}
}
set eco_loads {
    _12808_                                   A _03811_ eco_cfg_valid_y
    {u_mf_timing.error_count[0]$_SDFFE_PP0P_} D _07491_ eco_mferr_d0_y
}

# Each new cell starts on the cell it drives
set eco_anchor {
    eco_cfg_valid _12808_
    eco_mferr_d0  {u_mf_timing.error_count[0]$_SDFFE_PP0P_}
}
