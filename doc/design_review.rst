========================================
ODUXC cross-connect slice, design review
========================================

1. Method
=========

The plan was reviewed before design work by reading it against the
requirements. Concrete cases were worked through it step by step, covering
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans and the design's own hazards. The
budgets were recomputed, and only faults shown by a failing case were kept.
Nothing was run for the review, and its cases use the plan's 80 tributaries.
Findings R1 to R14 were fixed in the plan before the specification was
written.

A second review of the plan, made the same way, found six further cases that
held for the plan as written. They are R15 to R20 and are fixed in the
design. A later change of the architecture is reviewed the same way. Faults
that runs found in the implementation are recorded with those runs. The plan
of the outline revision was reviewed the same way, from the requirements and
the specification alone, once the base revision's outline was set at 60%
utilization. Its findings V1 to V14 are in section 3. The plan of the counter
ECO of release 1.1 was reviewed from the requirements, the specification,
the interface and the ECO plan alone. Its findings E1 to E18 are in section 4.

2. Findings
===========

The table gives each finding with its severity, its fix and the run that
covers it. An entry +test=NAME is a run of the top-level testbench, and the
other entries are checks of the flow or of the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A new connection, or any output tributary after reset, starts with
       output Cm 0. Every slot is stuff and issues no read, so no source rate
       or fill comes back and the connection never starts. One multiframe of
       source Cm 0 has the same effect.
     - serious
     - Every valid payload slot issues a request. A stuff request reads no
       macro but returns the source's wr_addr and Cm.
     - +test=cm_zero, +test=swap
   * - R2
     - Entry clock gates stay closed during a synchronous reset, so 79 of 80
       entries keep old or unknown values, and a disabled port never resets.
     - serious
     - Every clock gate opens while its domain is in reset.
     - four-state simulation, +test=core_reset
   * - R3
     - Two destinations read one source tributary in different slots. The
       check passes, both reads advance one shared pointer and each
       destination gets every other word.
     - serious
     - Read pointers belong to the reader, one per output tributary.
     - +test=xconnect
   * - R4
     - A ring reset alone after an odd number of accesses flips the request
       toggle and the core performs a phantom write. A core reset alone leaves
       the station busy and repeats the last access.
     - serious
     - Each side reloads its state from the other side's synchronized copy,
       holding registers are not reset, and the core side's armed level is
       synchronized into ``ring_clk`` so that the station answers with an
       error while its core side is in reset or unarmed. R16 replaces the
       toggles by levels.
     - +test=ring_reset, +test=core_reset
   * - R5
     - A port disabled one cycle after registering a request holds
       ``rdq_out_valid`` at 1 behind its clock gate. The top then reads one
       source every cycle and corrupts other ports' traffic.
     - serious
     - Crossbar interface registers stay outside every port gate, their valid
       bits are 0 while the port is disabled, and the check rejects a
       disabled source.
     - +test=disable
   * - R6
     - Insertion delay of a 350 ps trunk, a partition tree of about 300 ps
       and a second gate in series is about 700 ps, over 650 ps.
     - serious
     - Trunk at most 250 ps with a double-width rule, partition tree at most
       330 ps, one gate level. A disabled port makes no update, so its
       entry gates stay closed without a second gate in series.
     - clock skew script
   * - R7
     - Spine registers above each partition and at the centre make the read
       path 16 cycles. Registers above the partitions alone leave an 800 um
       stage that fails off M6.
     - serious
     - One register stage each way at the centre only. The longest stage is
       about 480 um and the read path 11 cycles.
     - flat timing script, +test=workload
   * - R8
     - A partition sized at 60% from the first synthesis ends at 64% to 72%
       routed, since cells grow 8% to 24% and hold buffers and scan add about
       3 points.
     - serious
     - The outline is sized for about 50% synthesized fill, and 60% is held
       on the routed partition.
     - utilization script
   * - R9
     - The outline revision shortens the partitions from 143 to 130 um,
       exactly 66.0%, with no room for growth.
     - serious
     - The spine gives up the strip first and keeps 1.5 times the tracks of
       its cut, so the partitions keep their outline.
     - utilization script
   * - R10
     - Words counted at the buffer or the crossbar cannot exceed 80/81 of the
       cycles, so 1,000 words per 1,000 cycles is unreachable as first worded.
     - minor
     - The figure counts valid words at the line ports from the end of the
       first output multiframe.
     - +test=workload
   * - R11
     - The source looked up base plus read pointer in cycle 7, an 80:1
       multiplexer and an add in one stage, or else a thirteenth cycle.
     - minor
     - The reader keeps buffer addresses and sends them with the request.
     - placed timing of the partition
   * - R12
     - A region without a reader fills and laps, so the first reads after a
       swap were stale.
     - minor
     - The reader starts half a region behind the writer.
     - +test=swap
   * - R13
     - ``ring_clk`` runs about 870 um from the west pin to the last station,
       450 to 700 ps against 650 ps, and unevenly.
     - minor
     - A balanced ``ring_clk`` trunk along the spine, within 650 ps and
       120 ps.
     - clock skew script
   * - R14
     - Contiguous regions fragment. After scattered ODU0s are removed, a large
       ODUflex needs live regions moved.
     - minor
     - None. Region allocation belongs to the provisioning software, the
       hardware takes any base and end, and moving a region hits only its
       tributary.
     - +test=swap
   * - R15
     - Source region bounds were single registers outside the pages. Moving
       an output tributary from port 1, region 30 to 35, to port 2, region 54
       to 59, reads another tributary's region before or after the swap,
       whenever the bounds are written.
     - serious
     - ``TX_BASE``, ``TX_END`` and ``TX_SLOTS`` are held per output tributary
       in both pages and swap with the calendar.
     - +test=swap
   * - R16
     - A ring reset during an access makes the two toggles copy each other.
       The core executes the held write again at each transition for the
       whole reset, so a long reset swaps the pages back, and a stale
       acknowledge can answer the next access.
     - serious
     - A four-phase handshake of levels. After its own reset the core side
       executes nothing until it sees the request low, and the ring side
       issues nothing until it sees the acknowledge low.
     - +test=ring_reset, +test=core_reset
   * - R17
     - No rule produced the output Cm and CnD. Copying the source's Cm lets a
       source 20 ppm slow drain a 6-word region in about 8.8 ms, after which
       slips recur, and another reading sends different justification bytes.
     - serious
     - Output Cm is the source's Cm plus a bounded sigma-delta correction on
       the fill, with the residue sent as CnD and a fixed sampling point.
     - TRACK justification check of every run, +test=xconnect
   * - R18
     - Addresses carried no lap bit. An ODUflex with a 240-word region at
       fill 220 takes a 40-word burst, the true fill of 260 reads as 20, and
       240 words are skipped without a slip.
     - serious
     - Lap bits on both pointers, returned in ``rdd_*_info``, and the fill
       computed modulo twice the region.
     - +test=slip
   * - R19
     - A new connection was centred at its first response, long before its
       first read. An ODU0 with Cm 79 and a 6-word region then starts on the
       word about to be overwritten and counts about 17 false slips.
     - serious
     - Every response reloads the pointer half a region behind the writer
       until the first data read starts TRACK, with slip detection off.
     - +test=xconnect, +test=cm_zero
   * - R20
     - A switch request sent right behind the last calendar write to port 5
       reaches the top before the write reaches port 5. The write is refused
       and the swap activates a stale entry.
     - serious
     - One access outstanding. The ring head refuses with an error any
       request that arrives before the previous response's last word has
       left ``ring_out``.
     - +test=ring, +test=swap

3. Outline revision
===================

The review worked the revision's plan through pins, spine tracks, the clock
trunks and insertion delay, IR drop on the shorter grid, partition outlines
and utilization, and the frozen scan netlist. The cases that held were the
pin positions of both levels, the cut's wire count, the spine heights against
the plan's ratios for the port wires, the trunk lengths, the IR split, the
partition's derivation from 10,905 um², the top's die area and the chain
lengths. The table gives each fault that a case showed, with its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - With the stacks counted, the reduced spine of 61.2 um holds 1,718
       tracks, 1.43 times the whole cut of 1,200 wires, and no taller spine
       was possible. That holds only for the base die. The reduced die is
       fixed by the neighbour, and the partitions may reach 66%.
     - serious
     - Each reduced partition gives 13 rows of its north side, so that the
       spine is 64.7 um. The base spine holds 1.95 times the whole cut and
       2.13 times the port wires, and stays at the die goal.
     - port-r03, top-r06, ``make spine-tracks``
   * - V2
     - The plan said neither how the grid follows the new edge nor where it
       is fed. A bump in the ceded strip would be lost.
     - serious
     - Strap offsets count from the core's south-west corner, so the M7
       straps over the partitions keep their x positions. The bump map is
       the chip's, and sign-off feeds the grid along every M9 strap in both
       revisions (section 11.5).
     - sign-off ir of both revisions
   * - V3
     - The top's west pins were bounded by 80% of the height in one section
       and 75% in another.
     - minor
     - Placed in the lower 75% of the base height; the floorplan check holds
       them to 80% of the base height in both revisions.
     - ``make check-top``, pin comparison
   * - V4
     - Taking 82 whole rows moved the edge 22.14 um, 0.162 um further than
       the 21.978 um asked.
     - minor
     - The die edge is at 197.802 um and the core ends 82 rows lower, 1.242
       um below it.
     - top-r03
   * - V5
     - The track figure per um did not say whether it included the trunks.
     - minor
     - The count is taken at the tightest strap column, where the trunks
       cross, so it includes them (section 11.4).
     - ``make spine-tracks``
   * - V6
     - The partitions' origins looked to lie off the routing grid, which
       would put the north pins of each partition at a different track
       offset.
     - minor
     - The origins are rounded to the 0.432 um grid that the macros use, on
       the M5 pitch of the north pins (section 11.1).
     - ``make check-top``
   * - V7
     - The plan named only equivalence and the pin comparison for the
       reduced revision, while its clock trees are rebuilt.
     - minor
     - Both levels of the reduced revision go through the full sign-off and
       the project's own checks (section 12).
     - ``make signoff``
   * - V8
     - Nothing said which netlist edits the reduced layout may make, and an
       equivalence run with ``scan_en`` at 0 cannot see a changed chain.
     - minor
     - Sizing, buffers, inverter pairs and Vt swaps only. The sign-off's
       frozen check compares each reduced layout with the scan-inserted
       netlist, and the scan shift simulation runs every reduced chain.
       ``make check-chain-order`` traces every chain of both revisions'
       routed layouts and compares their flops in order (chains-01).
     - sign-off frozen, ``make check-scan REVISION=reduced``,
       ``make check-chain-order``
   * - V9
     - An equivalence run on the netlists fails on the scan outputs, which
       the RTL ties low, unless the set-up is stated.
     - minor
     - ``scan_en`` held at 0 and the scan outputs left out (section 12).
     - ``make equiv``
   * - V10
     - The partition's clock gates were given as 529 and as 531.
     - minor
     - 531, as synthesized at freeze.
     - synthesis cell report
   * - V11
     - 349 rows are 94.2 um, not 94.5 um.
     - minor
     - Corrected.
     - ``make check-port``
   * - V12
     - The workload's macro power is 1.7 mW a macro, the limit's figure 1.5
       mW.
     - minor
     - None. Sign-off uses the specified 1.5 mW; the workload figure is an
       estimate on the macro's single-corner model.
     - sign-off power
   * - V13
     - The partition's reset pins had no edge in the plan.
     - minor
     - On the north edge with the crossbar pins (section 11.5).
     - ``make check-port``
   * - V14
     - ``ring_clk``'s trunk, up to 780 um, had no share of the 650 ps.
     - minor
     - Its trunk takes at most 500 ps and a station's tree 100 ps
       (section 8).
     - ``make check-clock``

4. Counter ECO
==============

The review worked the cases of a read with and without an event, reads
around the clear edge, back-to-back reads, saturation, writes, reads lost to a
ring reset or refused, accesses around both resets and sustained reads
through the documents, and checked the plan's gate-level and layout claims.
The function held in every case; the faults were in the verification plan,
the layout steps and the sign-off configuration. The table gives each with
its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A read with no event returns the same on a design whose clear
       always loads 0 as on the ECO, so that case cannot show the fault
       it was meant to catch.
     - minor
     - The case is held against release 1.0's RTL alone; the event swept
       across a read's edge C is the case that must fail on a clear that
       loads 0.
     - +test=crc, +test=mfsync
   * - E2
     - A read in the window after a core reset returns 0 on every design,
       since no slip or justification error can occur there, and with the
       ring on fixed core edges the read may never execute inside the
       window.
     - serious
     - The read's arrival is swept across the window until both outcomes
       are seen, a second read follows each, and MF_ERR_COUNT gets an
       error inside the window.
     - +test=core_reset
   * - E3
     - A read cut by a ring reset passed when the next read returned the
       pulses after any edge inside the cut read's window, which a design
       that loses the event at C also meets.
     - serious
     - Exactly two results pass: the pulses since the previous read, or
       those since the cut read's edge C, with an event placed at C.
     - +test=ring_reset
   * - E4
     - No access was made in the first cycle after a ring reset ends with
       the acknowledge still held, the one path on which a second
       execution of a read would lose events.
     - serious
     - A counter read is presented at the first ring edge after the
       release, with a read before the reset left with its acknowledge
       held, and a further read checks the sum.
     - +test=ring_reset
   * - E5
     - No case read a counter again after a read answered with an error,
       so a refused read that cleared would pass.
     - serious
     - Every error-answered counter read is followed by a read that must
       return every pulse since the last executed access.
     - +test=core_reset, +test=ring
   * - E6
     - Saturation of SLIP_COUNT and CRC_COUNT was left out as needing 2.7
       million cycles; slips can come 40 a frame, about 67,000 cycles to
       0xFFFF.
     - serious
     - None in the bench: SLIP_COUNT would add about 67,000 cycles and 200
       configuration writes, CRC_COUNT about 2.7 million cycles. Both are
       listed as unchecked; their saturation term is release 1.0's, and
       MF_ERR_COUNT's saturation is run.
     - open (README); +test=mfsync for MF_ERR_COUNT
   * - E7
     - The workload read seven of the thirteen counters.
     - serious
     - All thirteen are read in turn, each checked against its own OAM
       output.
     - +test=workload
   * - E8
     - The workload's final read had no cut-off against the pulses, so
       the comparison could be one off by phase.
     - serious
     - The events stop, the last pulse is awaited, and only then is the
       final read sent.
     - +test=workload
   * - E9
     - A sweep of the read's start steps by whole ring cycles, seven core
       cycles, and one delay does not place C for every station.
     - serious
     - The event is swept in single cycles around reads at a fixed start,
       for the top station and stations 1 and 3; the other stations are
       held to the bounds of the access window.
     - +test=mfsync, +test=crc, +test=slip
   * - E10
     - No write of non-zero data was made, so a clear that loads the
       write data would pass.
     - serious
     - Writes of 0x0000, 0x0001 and 0xFFFF, with and without an event at
       C, each followed by a read.
     - +test=mfsync, +test=crc, +test=ring
   * - E11
     - The layout steps added timing buffers in free sites after the fill
       had taken every site.
     - serious
     - The layout met timing without a repair; a fix would repeat
       placement with the fill removed first (ECO plan, section 4).
     - runs/eco-01
   * - E12
     - No step made the synthesized netlist that the sign-off's equiv
       check names.
     - serious
     - make synth-eco synthesizes the patched RTL into each ECO level's
       folder.
     - make synth-eco, sign-off equiv
   * - E13
     - The edit tables left out the D pin of bit 0 and the old next state
       on the new AO21.
     - minor
     - The tables list every pin move, the D pins included (ECO plan,
       section 3.1).
     - eco/ edit tables, make equiv-eco
   * - E14
     - The pin comparison cannot show that the partition's LEF
       obstructions are unchanged.
     - minor
     - The ECO partition's LEF was compared line for line with the
       reduced one.
     - runs/eco-01
   * - E15
     - The plan and the sign-off configuration gave different scopes for
       removing fill.
     - minor
     - The fill is removed and placed again over the whole block, as both
       now say.
     - sign-off frozen
   * - E16
     - The multiframe saturation case ignored the errors of missing
       mf_sync pulses after the burst.
     - minor
     - The schedule of mf_sync after saturation is given, with the next
       read inside the multiframe.
     - +test=mfsync
   * - E17
     - The plan said cfg_valid never clears in reset, and also that it
       can be high in the first reset cycle.
     - minor
     - Reworded: the RTL's reset branch comes first, so the new gate
       products keep the reset term.
     - make equiv-eco
   * - E18
     - RC names a register that a write clears, the opposite of its usual
       meaning in register models.
     - minor
     - None. The interface defines RC for release 1.0 in its access table
       and RCR for release 1.1.
     - interface, section 8
