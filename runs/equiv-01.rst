equiv-01: final netlists of both levels against the RTL
=======================================================

``make equiv`` proved the routed netlist of each level (``6_final.v``
of port-18 and of top-19, on the RTL of the same commit) equal to the
RTL, each with exit status 0:

=============  ============  ===========  ===========================
Level          Boxes         Run time     Verdict
=============  ============  ===========  ===========================
oduxc_port     8 macros      2 min 21 s   EQUIVALENT, mode replace
oduxc          6 partitions  5 s          EQUIVALENT, mode replace
=============  ============  ===========  ===========================

The proof compares registers freely (not one to one), with ``scan_en``
held at 0 and the scan outputs left out of both sides, so the scan
chains themselves are outside it. The control rule is off, so glitches
on clocks and resets and the crossings between core_clk and ring_clk
are not checked. The reference writes the reads past the end of
40-entry arrays as x, and the job lets such an x take any value. The
buffer macros and, at the top, the partitions are compared at their
pins alone; each partition is proved at its own level.

The first job was refused (exit 4) for its one-line list of inputs, and
the synthesis stages given as hints were not read, since they hold the
buffer macro without a definition; the search closed without them.

The reference also names four reads of module variables inside a
subroutine at ``rtl/egress_remap.sv`` line 854 (``kernel_active``,
``connect``, ``first_read``, ``s2_trib``), which the netlist follows at
once and simulation does not.
