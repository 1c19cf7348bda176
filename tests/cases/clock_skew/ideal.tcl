# ----------------------------------------------------------------------
# ideal.tcl                    Case hierarchy with ideal clocks
# ----------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog tests/cases/clock_skew/bad_tree.v
link_design oduxc

create_clock -name core_clk -period 714 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_timing_derate -late 1.05 -cell_delay
