# ----------------------------------------------------------------------
# bad_port.sdc                  A faulty hand-off SDC of the partition
# ----------------------------------------------------------------------
# Names an input port that the partition lacks (rx_bogus) and constrains
# nothing else but the core clock, so that the hand-off check must find
# an unmatched constraint, unconstrained endpoints and slack far from
# sign-off's.
current_design oduxc_port
set_units -time ps -capacitance fF
create_clock -name core_clk -period 714.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 285.6000 -clock [get_clocks {core_clk}] -max [get_ports {rx_bogus}]
