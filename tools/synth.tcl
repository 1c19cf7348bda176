# ----------------------------------------------------------------------
# synth.tcl                     Synthesis of one level with gatesyn
# ----------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl, with the settings in the environment
# (SYNTH_TOP, SYNTH_RTL, SYNTH_LIBS, SYNTH_MACRO_LIBS, SYNTH_BLACKBOXES,
# SYNTH_DONT_USE, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS, SYNTH_ARRAYS), as
# tools.mk sets.
set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries: cells first, since the first gives the units
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as written, so that scan and the RTL checks see them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_args {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_args -blackbox $box
}
# With bits, the registers of an unpacked array are named by word and bit
# as the sign-off's RTL reader names them, so that its register check
# pairs the crossbar's per-port flags with the right port
read_rtl -top $top -arrays $::env(SYNTH_ARRAYS) {*}$rtl_args {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $out_dir/stages

# Results
report_results                 > $out_dir/results.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
write_netlist -flat $out_dir/$top.v
