mend-01: five RTL faults found after release 1.0, mended and laid out again
===========================================================================

Three faults of the RTL frozen at 571e234 break rules of the interface and
the specification with legal input. Each was first reproduced at the ports
by a bench check written from those rules, run on a copy of the RTL with
the fault and on the mended RTL. Two more faults of the same causes were
found by reading the mended RTL against the documents and by a scratch
simulation of the station alone, and were mended in the same way.

Faults and mends
----------------

1. After a ``tx_en`` clear the egress kept updating output tributary state
   for up to three edges. The kernel, the multiframe boundary, the second
   cycle of a justification and the response's state write were not
   qualified by ``tx_enable``, only the request and output registers were.
   A payload word already in stages 1 and 2 advanced rd_addr without a
   request, so the tributary resumed one address on. Mend (2e6284c): all
   four are qualified by ``tx_enable``.
2. Every pointer reload in ACQ, ARMED and READY marked the tributary's
   requests in flight stale, where section 7.1 of the specification lets
   every response that is not stale reload. In a region of two words the
   first read then went out half a region off and found fill 3 > R, a
   false slip. Mend (2e6284c): only a slip marks the requests in flight; a
   reload marks the kernel's request of its own cycle, as before.
3. A core reset cleared the station's read data and error while the
   acknowledge was still in the ring side's synchronizer, so a read came
   back as success with data 0, and the core side's error answer after a
   short reset rewrote the data while the ring side could take it. Mend
   (2e6284c): read data and error are not reset and change only with a
   rising acknowledge; the core side stays unarmed after its reset until it
   sees the request low, and the armed level, not the reset, crosses into
   ``ring_clk``.
4. The ingress had the cause of fault 1. Its word registers stop on a gated
   clock while ``rx_en`` is 0, but up to two words already in stages 2 and 3
   went on through the kernel against a stopped data register: the JC
   check read a stale word and counted a false CRC error. Mend (8621a9e):
   the input's valid bit and every state update are qualified by
   ``rx_enable``.
5. With mend 3 the ring side answered with an error as soon as it saw the
   core side unarmed. A core reset of about two ``ring_clk`` cycles or less,
   begun just before the request rose, could end before the core side saw
   the request, which it then executed, while the ring side had already
   answered with an error. Mend (8621a9e): the ring side takes an unarmed
   core side for an error only from the fourth cycle of its wait for the
   acknowledge, when an unarmed level can only come from a core side that
   has seen the request.

Bench checks
------------

Each check sits in one of the twelve runs and was seen to fail on a copy of
the present RTL with its fault put back; all twelve runs pass on 8621a9e.

======  ============  ==================================================================
Fault   Run           First failing message with the fault
======  ============  ==================================================================
1       disable       port 1 out_trib 4 resumed at seq 197544 after seq 197493: 2
                      addresses on, expected 0 of R = 48
2       slip          oam_slip[1] where no slip is expected
3       core_reset    read of RX_END[8] across a core reset answered with 0000, written
                      0068
4       disable       oam_crc_err[2] where no JC error was sent
5       core_reset    write of 0104 answered with an error took effect (reset of 1 at 64)
======  ============  ==================================================================

On the RTL of 571e234 the first three checks fail as shown; fault 5 was
also seen there, since the old station's error answer had the same race
(first message ``write of 0108 answered with an error took effect``). The
sign-off's simulator ran the twelve runs of 190a19f in 131 s, against 102 s
before the checks were added.

Not checked at the ports: the fill error and source Cm after a resume
(fault 1's second effect), a new connection announcing Cm 0 in ARMED
(fault 2's second case), and a word inside the ingress that moves a writer
after a clear with its own data. The station's error rule relies on
``core_clk`` being the faster clock. With the ring clocked on the core
clock's edges, which the specification's clocks exclude, a write across a
reset of one to four cycles was seen executed and answered with an error.
The testbench notes list these.

Layouts
-------

Both revisions were laid out again from 8621a9e, with the flow, constraints
and floorplan scripts unchanged. The reduced revision takes the new base
revision's scan-inserted netlists. Flow figures at the routed stage, slow
corner for setup and fast for hold, before (layouts of 571e234) and after:

============  ==========  ==========  ==========  ==========
Layout        Setup (ps)  Hold (ps)   Area (um2)  Util (%)
============  ==========  ==========  ==========  ==========
port-22       +27.4       +11.0       10,892      59.1
port-23       +15.6       +10.3       10,953      59.5
top-31        +29.3       +12.0       115,300     57.0
top-32        +50.2       +11.9       115,431     57.0
port-r03      +20.9       +11.0       10,930      61.0
port-r04      +22.5       +10.9       10,881      60.7
top-r06       +29.2       +12.4       112,269     61.8
top-r07       +33.2       +12.2       112,312     61.8
============  ==========  ==========  ==========  ==========

Every layout routed with no router violation, no unconstrained endpoint and
no unmatched constraint. Both final netlists of each revision were proved
equal to the RTL of 8621a9e by the equivalence check (``make equiv``), and
the own checks of both revisions passed: scan shift through all 11 and 69
chains, the reset X check, SLVT 4.5% and 18.1% (base), utilization 59.5%
(base partition, limit 60%), clock tree 425.1 ps insertion and 71.5 ps skew
(114.4 ps with the early derate) on core_clk in the base hierarchy, flat
setup +15.6 ps and hold +10.2 ps in the base hierarchy, +26.0 ps setup in
the reduced one. ``runs/signoff-14-layouts.csv`` holds the layouts'
digests.

The counter ECO's edit tables name cells of port-r03 and top-r06 and were
not made again on port-r04 and top-r07.
