==========================================
ODUXC cross-connect slice, specification
==========================================

1. Design
=========

The ODUXC slice cross-connects lower-order ODUs among six 100G ports and is one
of four slices of a 2.4 Tb/s metro OTN switch. Each port takes one HO ODU4
stream of 128-bit words from its line framer, demaps each tributary by GMP
into a buffer of its own, and returns one HO ODU4 stream whose output slots are
filled from any port's buffer through a 6x6 crossbar. Each port moves one word
per cycle in each direction. The target is ASAP7 at 1.40 GHz (714 ps) at SS,
0.63 V and 100 C with OCV, and hold is also checked at FF.

Release 1.0.2 delivers the slice in a base and a reduced outline (section 12).
Release 1.1 is the ECO revision of the reduced outline, in which the three
event counters clear on a read (section 14).

The design has two levels, listed below with the cell counts of one
partition after synthesis and after placement (port-07) and of the top's own
cells (top-09). Their names are used by the RTL, the constraints, the flow and
the sign-off limits and do not change.

==============================  ==============  ==========================  ===========  ======  ==========================
Level                           Module          Instances                   Synthesized  Placed  Macros
==============================  ==============  ==========================  ===========  ======  ==========================
Port partition, hardened once   ``oduxc_port``  ``u_port0`` to ``u_port5``  42,153       46,475  8 ``fakeregfile_128x64``
Top                             ``oduxc``       one                         6,818        15,892  none of its own
==============================  ==============  ==========================  ===========  ======  ==========================

The top places at 15,892 cells, well under the 25,000 first estimated for it,
because its function needs no more. It holds the crossbar, the multiframe
timing, the calendar check, the ring head and the status registers, with 1,505
registers in all.

The package ``oduxc_pkg`` holds the parameters in the next table.

===================================  ======================  ==============================================
Parameter                            Value                   Meaning
===================================  ======================  ==============================================
``NUM_TRIB`` (T below)               40                      Tributaries and slots per port
``NUM_PORTS``                        6                       Ports, partitions and crossbar size
``CORE_CHAINS``, ``RING_CHAINS``     10, 1                   Scan chains per partition (section 10)
``TOP_CHAINS``                       3                       Scan chains of the top, two core and one ring
===================================  ======================  ==============================================

``NUM_TRIB`` was fixed at the first synthesis of the partition with its
registers kept, which gave 79,257 cells at T = 80, 57,460 at 56 and 42,586 at
40, about 930 cells per tributary. At T = 80 the 23,223 core flops would have
needed scan chains of over 2,000 flops (port-01). At 40 the partition places
at 46,475 cells, nearest the 47,000 planned for it (port-07). Counts in this
document are given at T = 40. The per-tributary arrays dominate, so flop and
cell counts scale almost linearly with T.

2. Frame model
==============

A frame is T + 1 words. Word 0 is the overhead word and words 1 to T carry the
payload slots s = 0 to T − 1. A multiframe is T frames, f = 0 to T − 1, which
is 1,640 words at T = 40. Only words with ``rx_valid`` = 1 count, and a word
with ``rx_valid`` = 0 is ignored as a gap.

A tributary owns one or more slots. An ODU0 takes one and an ODUflex several,
not necessarily adjacent. Its GMP period is one multiframe, so its server size
is P = slots × T words, the payload words of its slots in one multiframe.

For each payload word of the tributary in the multiframe, the GMP kernel adds
Cm to an accumulator (acc = acc + Cm). The word carries data when acc ≥ P, and
acc is then reduced by P. Otherwise the word is stuff and is sent as all zeros.
acc is 0 at the start of each multiframe, so exactly Cm words of a multiframe
carry data.

The overhead word of frame f carries the justification (JC) of the tributary
whose lowest slot is f, in the fields below.

==========  ======  ==================================================================
Bits        Field   Content
==========  ======  ==================================================================
[13:0]      Cm      Data words of the tributary in its next multiframe
[15:14]     0       Covered by the CRC
[23:16]     CnD     Residue of the rate regeneration (section 7.5), upper bits 0
[31:24]     CRC-8   Over bits [23:0], bit 23 first, polynomial x^8 + x^2 + x + 1
                    (0x07), initial value 0, no final inversion
[127:32]    0       Sent as 0, ignored when received
==========  ======  ==================================================================

A Cm received in multiframe m governs its tributary in multiframe m + 1. An
overhead word that carries no JC is all zeros.

3. Partition units
==================

Each partition holds the units below. Per-tributary state is held in flops, in
arrays of T entries (section 5).

==================  ======================================================================
Unit                Function
==================  ======================================================================
``ingress_demap``   Frame and slot counting, slot map, JC check, GMP kernel, buffer writes
``trib_buffer``     512x128 buffer of eight macros, each behind ``buf_ram``
``buffer_read``     One crossbar request served per cycle, with the source's write state
``egress_remap``    Calendar pages, GMP kernel against the output rate, read requests,
                    rate regeneration, output stream
``ring_station``    Register ring stop on ``ring_clk`` and its crossing into the core
==================  ======================================================================

3.1 ingress_demap
-----------------

The line input is registered at the south edge. After reset, and while
``CTRL.rx_en`` = 0, the ingress is unaligned and discards all words. It aligns
on the first overhead word with ``rx_mframe`` = 1 while enabled. ``rx_frame``
sets the word index to 0. ``rx_mframe`` sets the frame index to 0, and
otherwise the frame index advances by one, modulo T, at each ``rx_frame``.
``rx_mframe`` is ignored without ``rx_frame``. Payload words beyond slot T − 1
before the next ``rx_frame`` are discarded.

``SLOT_MAP[s]`` = {valid, first, trib} names the tributary of slot s. The first
flag marks the tributary's lowest slot. It selects the owner of the overhead
word of frame f (``SLOT_MAP[f]`` valid and first) and restarts acc in frame 0.

At the overhead word of frame 0, cm_cur = cm_next for all tributaries, before
that word's own JC is decoded. The JC of owner t is accepted when its CRC-8
matches and Cm ≤ P(t), and cm_next[t] then takes Cm. Otherwise it is a
justification error, which keeps cm_next[t], counts in ``CRC_COUNT`` and pulses
``stat_crc_err`` once. Overhead words without an owner are ignored. After reset
cm_cur and cm_next are 0, so all words are stuff.

A payload word of slot s with ``SLOT_MAP[s]`` valid passes the GMP kernel of
its tributary t with cm_cur[t] and P(t) = ``RX_SLOTS[t]`` × T. P is formed from
``RX_SLOTS`` in the stage that reads the state, by a constant multiplication,
and is not held. A data word is written at wr_addr[t]. wr_addr then advances by
one, or returns to ``RX_BASE[t]`` when it was at ``RX_END[t]`` or beyond, and
the lap bit wr_lap[t] toggles on that return. A ring write of ``RX_BASE[t]``
sets wr_addr[t] to the new base and wr_lap[t] to 0. After reset wr_addr[t]
and wr_lap[t] are 0, as after a write of ``RX_BASE[t]`` = 0.

3.2 trib_buffer and buf_ram
---------------------------

The buffer holds 512 words of 128 bits in eight ``fakeregfile_128x64`` 1R1W
macros, arranged as four banks (addr[8:7]) of 128 rows (addr[6:0]) and two
halves of 64 bits. Each macro sits behind one ``buf_ram``. The ingress writes
at most one word per cycle and ``buffer_read`` reads at most one. When a read
and a write address the same word in one cycle, the read returns the word as it
was before the write. The simulation model of the macro implements this, since
the collision is part of normal operation (section 7.3). Each bank has one clock
gate on its write clock and one on its read clock, both on the register tree.
The write gate opens for every payload word of a tributary whose wr_addr lies in
the bank, the read gate for every data request to the bank, and both are open
during reset.

The macros take 13.6 mW of the partition's 23.9 mW on the workload
(signoff-04), so they are enabled only for data. Each data word that the
ingress takes from the line is written once into both macros of its bank, at
the edge at which wr_addr advances. Stuff words, overhead words, gaps and
discarded words write no macro. For each data request both macros of its bank
are read once, in cycle 6 of the read path. Stuff requests and cycles without a
request read no macro. A buffer therefore makes exactly two macro writes for
each data word taken, 2 × Cm per tributary and multiframe, and two macro reads
for each data request served. Each write carries the word sampled at
``rx_data`` L = 4 cycles earlier (ODUXC interface, section 4), and each word
read leaves at ``tx_data`` of the requesting port in cycle 10.

Each tributary owns a region [base, end] of the buffer, both ends inclusive,
set by software in ``RX_BASE`` and ``RX_END``. The hardware takes any base ≤
end. A reader names the same region in ``TX_BASE`` and ``TX_END``. Region
allocation belongs to the provisioning software, which may have to move live
regions when contiguous regions fragment. Moving a region hits only its
tributary.

3.3 buffer_read
---------------

``buffer_read`` serves one request per cycle. The request is registered at the
north edge beside the macros (``rdq_in_*``). In the next cycle the macros are
read at the request's address when the request carries the data flag, and the
source tributary's wr_addr, wr_lap and latest accepted Cm (cm_next) are looked
up. A cycle later the bank is selected and the response registered at
``rdd_out_*``. A stuff request reads no macro and returns a zero word with the
same information.

The returned wr_addr and lap name the word that the write port will write next,
as seen at the macro read, so the data words before it in the region have been
written. The macros capture a write at the same edge as wr_addr advances, so
the lookup reads the live wr_addr. The read side and the crossbar interface
are never gated by the port's enables, because other ports read through them.

3.4 egress_remap
----------------

The egress holds two calendar pages and the paged configuration of its output
tributaries. A page holds ``CAL[s]`` = {valid, first, out_trib} for each
output slot and, for each output tributary o, ``TX_SRC[o]`` = {src_port,
src_trib}, ``TX_BASE[o]`` and ``TX_END[o]`` (the source region in the source
port's buffer) and ``TX_SLOTS[o]``. P_out = ``TX_SLOTS[o]`` × T and must equal
the source tributary's P. The active page is used and software writes the
standby page. Each word takes its calendar entry and its paged configuration
from the same page.

All ports take their multiframe timing from the top's ``mf_start``, so output
slot s occurs in the same cycle on all ports. With ``CTRL.tx_en`` = 1, after
the first ``mf_start``, each cycle carries a word with ``tx_valid`` = 1.
Overhead words have ``tx_frame`` = 1, and the overhead word of frame 0 also has
``tx_mframe`` = 1. The overhead word of output frame f carries the JC of o =
``CAL[f].out_trib`` when ``CAL[f]`` is valid and first. With ``tx_en`` = 0 the
port drives ``tx_valid``, ``tx_frame``, ``tx_mframe`` and ``tx_data`` to 0 and
issues no request. The kernel, the multiframe boundary, the justification and
the response's state update are all qualified by ``tx_en``, so no word or
response still in flight at a clear updates output tributary state, which
stays as it was while the egress is disabled. The read path and the
rate regeneration are given in sections 6 and 7.

3.5 ring_station
----------------

Each partition holds one station of the register ring. Its ring stop adds two
register stages on ``ring_clk``, the input register at the west edge and the
station's output register. The ring side takes the requests addressed to its
station and forwards all other words. An access crosses into the core domain
by a four-phase handshake. The request level, the acknowledge level and the
core side's armed level each pass a two-flop ``sync_bit``. Address and write
data sit in holding registers that are not reset and stay stable while the
request is high.

The core side executes an access in the one core cycle in which ``cfg_valid``
is high. It copies the held access at the edge at which it first sees the
request level high, raises ``cfg_valid`` at the next edge and lowers it at the
edge after, edge C. At C a write takes effect, and every unit registers its
hit, refusal and read data from the state held before C. At C + 1 the core
side takes the read data and the error and raises the acknowledge level. C is
the edge at which the ODUXC interface, section 8.1, places an access.

The core side's read data and error registers are not reset and are written
only at edge C + 1 of an execution. The ring side takes them only when it sees
the synchronized acknowledge high, so it always takes stable values, also
during and after a core reset of any length. A core reset at edge C + 1 itself
writes them but holds the acknowledge low.

The core side executes an access once per request level. After its own reset
it stays unarmed until it has seen the request level low, and it executes
nothing while unarmed. It arms at the first edge out of reset at which it sees
no request. The ring side answers an access with an error while it sees the
core side unarmed when it takes the write data or is about to raise the
request. Once the request is high it waits for the acknowledge, and it answers
with an error only if it still sees the core side unarmed from the fourth
``ring_clk`` cycle of that wait on. An armed level seen earlier may predate the
request, and a core side that armed again before it saw the request executes
the access. An unarmed level sampled three cycles after the request rose shows
a core side that has seen the request, since ``core_clk`` is the faster clock,
and that stays unarmed until the request falls, so the access is never
executed. An acknowledge seen takes precedence. After its own reset the ring
side issues nothing until it sees acknowledge low. A reset of one side alone
therefore neither repeats nor invents an access, an access that had started
completes at most once, and an access answered with an error is not executed
after the reset.

3.6 Event counters
------------------

``SLIP_COUNT`` and ``CRC_COUNT`` are registers of the partition beside
``CTRL`` and ``STATUS``, and ``MF_ERR_COUNT`` is held in ``mf_timing``. Each is
a 16-bit saturating counter of one event: the ``slip`` register of
``egress_remap``, the ``crc_error`` register of ``ingress_demap``, and each
``mf_sync`` away from position 0 or missing there, as ``mf_timing`` finds it.
A counter advances at the edge after its event, the edge at which the
partition's ``stat_slip`` or ``stat_crc_err``, or the top's ``mf_error``,
registers the same event, and the top's OAM register drives the pulse one edge
later.

In the ECO revision an access to a counter, read or write, loads it at its
edge C with the event of that cycle, 1 or 0, in place of the advance. The read
data register takes the count held before C at the same edge, so no event is
lost between two reads. In release 1.0.2 only a write clears a counter, to 0,
and an event in the cycle of that write is lost. The ODUXC interface, section
8.1, gives the rules seen at the ports.

4. Top units
============

The top holds the units below and no macro.

=====================  ==================================================================
Unit                   Function
=====================  ==================================================================
``xbar``               Request routing and 6:1 response multiplexers, one register stage
                       at the spine's centre in each direction
``mf_timing``          Multiframe counter locked to ``mf_sync``, ``mf_start`` to the ports
``cal_check``          Check of a page set for source conflicts and disabled sources,
                       and the common page swap
``ring_head``          Entry and exit of the register ring, one access outstanding, and
                       the top's station (hop 0), which adds one ring stage
Reset synchronizers    ``rst_n`` and ``ring_rst_n`` synchronized and sent to both levels
                       through equal pipelines
OAM registers          ``oam_*`` outputs registered at the north edge
=====================  ==================================================================

The crossbar decodes each request one-hot by the source port it names and
registers it at the spine centre in that source's column (cycle 4 of the read
path). When two requesters name one source in a cycle, the lowest-numbered
requester is served and the other gets no response. Active pages cannot
produce that case, because they change only through a passed check. The
response multiplexers select with a delayed copy of the routing and register
at the centre (cycle 8).

The request from port 5 crosses about 450 um of spine before this register.
With a priority chain of fifteen gates behind that wire, the first placed top
missed setup by 69.6 ps (top-05). The one-hot decode, with the lowest
requester kept by a plain AND chain, met at +53.6 ps (top-06).

``mf_timing`` counts positions 0 to T(T + 1) − 1 and issues ``mf_start`` at
position 0 to the partitions through pipelines of equal length.
``cal_check`` reads the ports' pages slot by slot over ``cal_slot`` and
``cal_standby``, compares the six source ports of each slot and, when the page
set passes, pulses ``cal_swap`` with ``mf_start`` to the ports of the mask.
``ring_head`` forwards requests into the ring, refuses a request while one is
outstanding and answers requests that return unanswered. The observable rules
of these units are given in the ODUXC interface, sections 6 to 9.

The wrappers below hold all macros, clock gates and synchronizers of the design.

=============  ===============================================  =================================================
Wrapper        Contents                                         Used for
=============  ===============================================  =================================================
``buf_ram``    One ``fakeregfile_128x64``, write mask all ones  The eight macros of ``trib_buffer``
``clk_gate``   One ICGx cell, SE tied to ``scan_en``            Per-entry state, bank clocks, the cm copy
``sync_bit``   Two flops on the receiving clock                 Reset synchronizers, handshake levels, and
                                                                the armed level into ``ring_clk``
=============  ===============================================  =================================================

5. Per-tributary state
======================

Per-tributary state and configuration are held in flops. The table lists the
arrays of one partition with their widths per entry. acc takes 13 bits and the
fill error, fill − half, takes 11 bits with its sign. mode encodes ACQ, ARMED,
READY and TRACK, and the tracked source has a valid bit beside its port and
tributary.

=========  =====  ===================================================================  ====
Unit       Index  Fields and widths                                                    Bits
=========  =====  ===================================================================  ====
Ingress    s      ``SLOT_MAP`` valid 1, first 1, trib 7                                9
Ingress    t      ``RX_BASE`` 9, ``RX_END`` 9, ``RX_SLOTS`` 7, cm_cur 14, cm_next 14,  76
                  acc 13, wr_addr 9, wr_lap 1
Egress     s      ``CAL`` in two pages, 2 × (valid 1, first 1, out_trib 7)             18
Egress     o      ``TX_SRC`` 10, ``TX_BASE`` 9, ``TX_END`` 9, ``TX_SLOTS`` 7, in two   70
                  pages
Egress     o      cm_cur 14, cm_next 14, acc 13, rd_addr 9, rd_lap 1, mode 2,          91
                  src_cm 14, sd 2, fill error 11, tracked source 11
=========  =====  ===================================================================  ====

Each index therefore carries 9 + 76 + 18 + 70 + 91 = 264 bits, and the arrays
take 264 × 40 = 10,560 flops. The synthesized partition holds the registers
and clock gates below (port-07).

=================================================  ======
Item                                               Count
=================================================  ======
``core_clk`` flops                                 12,660
``ring_clk`` flops                                 89
Registers in all                                   12,749
Clock gates                                        531
=================================================  ======

The core flops beyond the arrays, about 2,100, are the line registers, the
crossbar interface registers, the pipelines, the egress in-flight context, the
counters and the station's core side.

6. Read path
============

6.1 Cycle by cycle
------------------

A read, from the slot counter to the output register, takes 10 cycles against
a limit of 13. The spare cycles are kept for a register that floorplanning may
need. Cycle n is the n-th edge after the one at which the slot counter names
the word, and each step is registered at the edge of its cycle.

=====  ======  ==========================================================================
Cycle  Place   Step
=====  ======  ==========================================================================
0      egress  Slot counter names the output word
1      egress  Calendar entry of the active page registered
2      egress  Output tributary's state and paged configuration read, with forwarding
3      egress  GMP kernel decides data or stuff, rd_addr advances on a data read, state
               written and request registered at the north edge (``rdq_out_*``)
4      top     Request decoded, arbitrated and registered at the centre
5      source  Request registered at the north edge beside the macros (``rdq_in_*``)
6      source  Macro read on a data request, lookup of wr_addr, wr_lap and cm_next
7      source  Bank selected, response registered (``rdd_out_*``)
8      top     Response multiplexed and registered at the centre
9      egress  Response registered at the north edge (``rdd_in_*``)
10     egress  Word placed in the output register (``tx_*``)
=====  ======  ==========================================================================

Every valid calendar payload slot issues a request. The data flag is set only
for a data decision in READY or TRACK mode. A stuff request still returns the
source's wr_addr, lap and Cm, so a connection whose output
Cm is 0 still learns its source's rate and fill. Pointers are buffer addresses
kept by the reader and sent with the request, so the source reads the macro
straight from its request register without an add. All ports share the slot
timing, so a conflict is two ports naming one source port in the same slot.

6.2 GMP kernel and forwarding
-----------------------------

The kernel adds Cm to acc, compares the sum with P and subtracts P, all in one
cycle (cycle 3), because the consecutive slots of an ODUflex hit the same
accumulator in consecutive cycles. The array read for the next word is taken
one stage earlier (cycle 2). When the next word belongs to the same tributary,
the kernel takes its own result of the previous cycle in place of the array
value. wr_addr and rd_addr advance in the same one-cycle structure. The
ingress kernel has the same form.

A response updates the state of its output tributary once its fill has been
computed, at the second edge after cycle 9. The kernel of a word sees all
response updates made before its cycle 3, through the same forwarding. When a
response and the kernel update one output tributary in the same cycle and the
response rewrites rd_addr, the response's rd_addr wins and the kernel's
request of that cycle is marked stale. The kernel's other updates of that
cycle stand.

6.3 In-flight context
---------------------

The request and the response carry no output tributary. The egress keeps the
context of each word from cycle 3 to cycle 9 in a delay line: the output
tributary, the data flag, the address and lap sent, a valid bit and a stale
bit. The requests of a tributary in flight are marked stale only at a connect,
at the first read (section 7.1) and at a slip (section 7.4). A reload of
rd_addr in ACQ, ARMED or READY marks only the kernel's request of its own cycle
(section 6.2). Marking the requests of a tributary stale clears nothing else in
flight.

7. Rate regeneration
====================

7.1 Modes and connection start
------------------------------

Each output tributary o is in one of the modes ACQ, ARMED, READY or TRACK.
After reset o is in ACQ and tracks no source, so its first access connects.
Whenever an access of o, for a payload slot or a justification, finds
``TX_SRC[o]`` of the active page different from the source that o tracks, o
connects. Its mode becomes ACQ, src_cm[o], sd[o] and the fill error become 0
(the fill is taken as half), the tracked source becomes ``TX_SRC[o]`` and the
requests of o still in flight are marked stale. cm_cur and cm_next are kept,
so the Cm already announced governs the pattern, and data positions carry zero
words until TRACK.

In ACQ, ARMED and READY, each response that is not stale reloads rd_addr[o]
and its lap to the position half a region behind the returned wr_addr, pos(wr)
− half modulo 2R, and takes src_cm[o] from the response. In ACQ and ARMED,
requests carry no data flag. The justification of o in ACQ, ARMED or READY
sends cm_next = src_cm[o], clamped to P_out, with CnD = 0, and turns ACQ into
ARMED. ARMED becomes READY at the next multiframe boundary, the overhead word
of frame 0, where the Cm it announced comes into force.

In READY the first data decision reads the buffer and the mode becomes TRACK.
The responses of the requests issued before that read are stale. A response
taken in the cycle of a connect or of the first read is stale as well. A READY
multiframe whose Cm is 0 makes no data decision and stays READY. A connection
thus starts reading half a region behind the writer, as last seen by a
response shortly before its first read.

7.2 Read pointer and lap
------------------------

rd_addr[o] and rd_lap[o] advance on each data read as wr_addr does.
From ``TX_END[o]`` or beyond the pointer returns to ``TX_BASE[o]`` and the lap
toggles. Each output tributary keeps its own pointer into its source's region,
so one source tributary can feed several outputs (a bridge) without their
reads interfering.

7.3 Fill
--------

The region of o holds R = ``TX_END[o]`` − ``TX_BASE[o]`` + 1 words, and half
= floor(R / 2). The position pos(a, l) of an address a with lap l is a −
``TX_BASE[o]``, plus R when l = 1. R, half and pos use ``TX_BASE[o]`` and
``TX_END[o]`` of the page from which the request's word was read, also when a
swap falls between the request and its response. For a response that is not
stale the fill is (pos(wr, wr_lap) − pos(rd_sent, rd_lap_sent)) modulo 2R,
where rd_sent and rd_lap_sent are the address and lap sent with the request.
At fill R the word read is the next one that the writer will replace, and when
both happen in one cycle the read gets the old word (section 3.2).

7.4 Slip
--------

A response of o in TRACK that is not stale is a slip when it answers a data
request with fill = 0 or fill > R, or a stuff request with fill > R. A slip
counts in ``SLIP_COUNT``, pulses ``stat_slip`` once, recentres rd_addr[o] to
pos(wr) − half modulo 2R and marks the requests of o still in flight stale.
Otherwise the fill error of o takes fill − half. Every response that is not
stale, slip or not, sets src_cm[o] to the returned Cm. Stale responses update
nothing.

A data position of the output carries the word returned for its request when
the request had the data flag and a response came back, whether or not that
response is stale or shows a slip. Any other data position carries a zero
word. A missing response (``rdd_in_valid`` = 0 where one was expected) updates
nothing and is not a slip.

7.5 Output Cm and CnD
---------------------

At the overhead word of frame 0, cm_cur[o] = cm_next[o] for all output
tributaries, before that word's own justification. The justification of o in
TRACK computes the new cm_next[o] by a sigma-delta loop on the fill error, as
follows, with all values signed integers and floor rounding toward minus
infinity:

* e = fill error of o and s = sd[o] + e
* corr = floor(s / 4), clamped to −2 to +2
* sd[o] = s − 4 × corr, clamped to 0 to 3
* cm_next[o] = src_cm[o] + corr, clamped to 0 to P_out
* CnD = the new sd[o], with bits [7:2] at 0

The overhead word sends this cm_next[o] and CnD with their CRC-8. The
justification uses the fill error and src_cm[o] left by the last response of a
request issued at least J = 9 words before its overhead word. A response is
written 8 edges after its request is registered (cycle 3), and the
justification reads the state in its own cycle 2, one edge earlier than its
cycle 3.

8. Clocking
===========

The design has the two clocks below and two modes, ``func`` and ``shift``.

============  ===================  ======================  ========  ==========================================
Clock         Port edge            Period in ``func``      In shift  Domain
============  ===================  ======================  ========  ==========================================
``core_clk``  north, centre        714 ps                  10 ns     Datapath, calendar, crossbar, timing, OAM
``ring_clk``  west                 5 ns, asynchronous      10 ns     Register ring
============  ===================  ======================  ========  ==========================================

Uncertainty is 20 ps for setup and 8 ps for hold in both modes. In ``shift``
both clock ports carry the 100 MHz shift clock and ``scan_en`` is 1.

Insertion delay stays at most 650 ps to each flop and macro clock pin, with 5%
late derate, to balance with the neighbouring slices' trees. The top's trunk
takes at most 250 ps and the partition tree at most 330 ps, which leaves 70 ps.
``core_clk`` enters at the north edge's centre. A balanced trunk runs along
the spine on M6, which is horizontal in this kit, to each partition's clock
pin at the centre of its north edge, and to the top's registers. Its vertical
segments use M7, the vertical layer above. The trunk takes a double-width,
double-spacing rule on both layers, which halves its resistance and keeps the
buses beside it off the clock edges. Skew is at most 120 ps across partitions
and top. Port registers
arrive within 30 ps of their mean, since the port budgets count from that
mean. The macro clock pins hang on the register tree.

A flop sees at most one clock gate. A disabled direction of a port makes no
state update, so its entry gates stay closed without a second gate in series.
``ring_clk`` enters from the west and runs as its own balanced trunk along the
spine to every ring station, up to 780 um to port 5, within the same 650 ps and
120 ps. Its trunk takes at most 500 ps and a station's tree at most 100 ps.

9. Resets
=========

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous and active low.
The top synchronizes each on its own clock by ``sync_bit`` and sends it through
two more register stages, one at the top and one inside the partition, so all
partitions and the top leave reset in the same cycle. The partition ports
``core_rst`` and ``ring_rst`` carry the synchronized resets, active high. ASAP7
has no scan flop with an asynchronous reset, so all other flops reset
synchronously. Every clock gate is open while its domain is in reset, so the
reset reaches the flops behind it. The release cycle is given in the ODUXC
interface, section 11.

A core reset alone drops the line input and returns all core state and
registers to their reset values (both directions of all ports disabled, pages
cleared, ``mf_timing`` unlocked). The stations answer ring accesses with an
error while they see their core sides unarmed (section 3.5). A ring reset alone
leaves traffic running. An access in flight is lost or completes once, and the
host repeats it after the reset.

10. Test
========

The design has full scan with mux-D flops (``SDFHx1``, whose QN output inverts
the chain). Chains keep to one clock domain and one level and hold at most
2,000 flops each. Scan outputs are tied low in the RTL and the chains are
stitched in layout by location after the first global placement. The chains
as stitched are listed below (port-22, top-31). The outline revision keeps
them.

==========  ============  ======  =========================
Level       Clock         Chains  Flops per chain
==========  ============  ======  =========================
Partition   ``core_clk``  10      1,267, the last 1,259
Partition   ``ring_clk``  1       89
Top         ``core_clk``  2       663
Top         ``ring_clk``  1       183
==========  ============  ======  =========================

The top brings the 3 + 6 × 11 = 69 chains out as ``scan_in[68:0]`` and
``scan_out[68:0]``, and ``oduxc_pkg`` declares the counts.

Clock gates (``clk_gate``, SE tied to ``scan_en``) serve each per-tributary
entry, the copy of cm_next into cm_cur at the ingress, the read and write
clocks of each buffer bank, the ingress word registers and the egress read
data register, 531 in a partition. An entry's gate opens only for an update of
that entry, and a disabled direction of a port makes none, since its valid
bits and state updates are qualified by its enable. The word registers of a
direction stop while that direction is disabled. The buffer read
side and the crossbar interface are never gated by a port's enables. SLVT
cells stay under 28% of cells, and take 8.7% of the routed partition (port-10)
and 11.9% of the placed top (top-09).

11. Floorplan
=============

11.1 Arrangement
----------------

The die is 932.202 x 219.780 um, about four times wider than tall. Six
partitions stand in a row along the south edge, port 0 at the west, with
channels of 10 um between them. A spine runs the full width above them and
holds the top's cells, the crossbar and ``mf_timing`` at its centre and the
ring head at its west end. The spine has one register stage each way at the
centre, so its longest stage runs from a partition's north edge to the centre,
about 450 um (top-05).

The partition keeps the width of the first outline, because the data flow
runs north and south through it. Line ports enter at the south edge, the
buffer macros and the crossbar pins stand at the north edge, and the spine
above carries every crossbar wire east and west. The same width keeps the
line pin pitch, the macro row and the spine's length as they are. A narrower
partition would shorten the spine and each crossbar wire by a few percent, but
the macro row already takes 87% of the core's width and has no room left for
its pin channels.

In a partition the eight macros stand in one row along the north edge. Each
macro (8.36 x 33.6 um, pins on its west edge on M4) faces a channel of its own
of about 5 um between two 1 um halos, for pin access and hold buffers. The
macros stand at a pitch of 15.552 um on a 0.432 um grid, each at the same place
on the M3 and M5 tracks, which the router needs to close their pin edges
(port-10). The row takes 124.4 um of the 142.7 um core and 143.8 um die width.
Below the row's halo, 349 rows (94.2 um) remain for the ingress in the
south-west and the egress in the south-east, and the request and response
registers sit beside the macros. At the top the partitions' origins lie on the
same 0.432 um grid, so that their north pins on M5 meet the top's M5 tracks.

11.2 Partition outline
----------------------

The outline is sized for 60% utilization from the routed partition at RTL
freeze (port-20), whose cells and macros took 10,905 um². The table gives the
derivation.

================================================  ==========
Item                                              Area (um²)
================================================  ==========
Standard cells, routed at freeze                  8,658
Eight macros ``fakeregfile_128x64``               2,247
Together                                          10,905
Core at 60%                                       18,175
Core as laid out, 2,643 sites by 478 rows         18,419.7
Die, with 0.54 um to the core on every side       18,714.4
================================================  ==========

The core is 142.722 x 129.060 um and the die 143.802 x 130.140 um, inside the
goal of 18,750 um². The cells at freeze fill 59.2% of this core, which leaves
0.8 points for growth under the 60% limit. The layout of this outline routes
at 59.1% with 10,892 um² (port-22).

11.3 Die
--------

Six partitions of 143.802 um and five channels of 10 um take 912.8 um. About
9.7 um at each end carry the west pins' wires and the ring's return, so the
die is 932.202 um wide. The partitions stand 5.184 um above the south edge,
which leaves a strip for the line pins' wires, and the spine fills the
83.376 um between their north edges (135.324 um) and the core's north edge,
1.08 um below the die edge. The die is thus 219.780 um tall and 204,879 um²,
inside the goal of 205,000 um².

11.4 Spine height
-----------------

A cut through the spine beside the crossbar carries the wires in the table.
Each of ports 0 to 2 sends ``rdq_out`` (21), ``rdq_in`` (18), ``rdd_out`` (153),
``rdd_in`` (153), ``mf_start`` (1), ``cal_*`` (14) and ``stat_*`` (5) across
it, 365 wires.

=========================================================================  ===============
Wires across the centre cut                                                Count
=========================================================================  ===============
Crossbar, timing, calendar and status ports of ports 0 to 2                3 × 365 = 1,095
Scan chains of ports 3 to 5, ``scan_in`` and ``scan_out``                  66
Ring return from port 5 to the head                                        17
Resets of ports 3 to 5 and of the centre, ``scan_en``                      8
Top station to ``cal_check`` and ``mf_timing``                             about 15
Total                                                                      about 1,200
=========================================================================  ===============

The long wires run on the horizontal layers M4 and M6, whose pitches give 20.8
and 15.6 tracks per um of spine height, 36.4 together. Every long wire also
crosses an M7 supply strap each 10.8 um, and under each strap the supply via
stacks from M2 to M7 stand on that strap's rails, one each 0.54 um. Their M4
and M6 landings, with the layers' spacing, take 2 M4 and 2.5 M6 tracks a
stack. The clock trunks on M6 take 3 tracks each under their double-width,
double-spacing rule where they cross a strap. The strap column with the fewest
free tracks, trunks included, leaves about 28.1 tracks per um, 17.1 on M4 and
11.0 on M6, as ``make spine-tracks`` counts them on the routed top.

The plan asks the base outline for twice the tracks that the cut needs and the
reduced outline for 1.5 times. The reduced outline sets the spine. Its die is
fixed by the neighbouring block, and the strip of 21.978 um comes off the spine
first. A spine of 64.7 um then holds 1.5 times the whole cut, so each
partition of the reduced revision also gives 13 rows (3.51 um) of its north
side (section 12). For the base outline the die goal of 205,000 um² allows a
spine of at most 83.5 um, which holds twice the 1,100 port wires but 1.95
times the whole cut. The table gives the free tracks as counted on the routed
layouts and their ratio to each wire count.

=====================  ===========  ===========  ==================  ===================
Outline                Spine (um)   Free tracks  Port wires (1,100)  Whole cut (1,200)
=====================  ===========  ===========  ==================  ===================
Base (top-29)          83.376       2,344        2.13                1.95
Reduced (top-r03)      64.746       1,819        1.65                1.52
=====================  ===========  ===========  ==================  ===================

11.5 Layers, pins and power
---------------------------

Partitions route M1 to M6 and have their power pins on M6. The top routes M1 to
M7. Its M7 straps join the partitions' M6 grids, and M8 and M9 carry power.
Every strap's offset counts from the core's south-west corner, so the M7
straps over the partitions keep their x positions in both revisions. The bump
map belongs to the chip, so sign-off feeds the grid along every M9 strap and
the drop figures are the block's own. Line pins are on the
south edge under their partition, rx in the west half and tx in the east half,
in port order. Crossbar, timing, status and reset pins of a partition are on its
north edge and its ``core_clk`` pin at the north edge's centre. Its ``ring_clk``,
ring input, scan and ``scan_en`` pins are on its west edge and its ring output
on its east edge, so the ring runs from partition to partition across the
channels. Their heights count from the base outline's south edge, at 45% to 60%
of its height for the ring and from 25% for scan. The top's ring, scan and
reset pins lie in the lower 75% of the base outline's west edge (up to
164.8 um), below the strip that the outline revision cedes, and its clock,
``mf_sync`` and OAM pins on the north edge.

Static IR drop is limited to 3% per rail, 18.9 mV at 0.63 V. The drops of the
two levels add, so the partition takes 1.0% (6.3 mV) and the top 2.0%
(12.6 mV). Each macro draws 1.5 mW, 12 mW per partition.

12. Outline revision
====================

In the next stepping the north edge moves south by 10% of the block height,
21.978 um of the base revision's 219.780 um, so the reduced die is 932.202 x
197.802 um (184,391 um²). The core loses 82 rows and ends 1.242 um below the new
edge. The RTL and the scan-inserted netlist of each level are frozen. The
floorplan, partition outlines, placement, clock tree and routing may be
redone, and both revisions are delivered as release 1.0.2. The ECO revision of
section 14 is made on the reduced revision's layouts.

The spine gives up the strip first. Alone it would keep 61.2 um and 1.43 times
the whole cut's tracks, so each partition gives 13 rows of its north side, at
the same width, south edge and south pins. The reduced partition is 143.802 x
126.630 um (18,210 um²), its core 465 rows, and it routes at 61.0%
utilization against the 66% allowed (port-r03). The macro row moves down with
the north edge. West and east pins keep their heights, which count from the
south edge, and north pins keep their order and x positions on the new edge,
at both levels.

Each level is laid out again from the base revision's netlist as written right
after scan insertion and stitching. Synthesis, the flop swap and the stitch
are not run again, so the chains keep their flops and order. The layout may
only size cells, add or remove buffers and inverter pairs and swap Vt, as any
routed layout does. The sign-off's frozen check compares each reduced layout
with that netlist (logic, ports and pin order), and the scan shift simulation
runs every chain of the reduced netlists.

The reduced revision is held to every target of the base revision: timing at
both corners in both modes, insertion delay and skew, the port budgets, SLVT
share, channels, IR drop, DRC, LVS, scan and the function checks. Both levels
go through the full sign-off and the project's own checks. Equivalence is
proved against the same RTL with ``scan_en`` held at 0 and the scan outputs
left out, and a pin comparison shows the south, west and east edges unchanged
and the north pins in their order at their x positions.

13. RTL freeze
==============

The RTL is frozen at commit 8621a9e. An RTL change needs a reason from a
sign-off or flow report, a review finding or a failing test, which its commit
message names, and it is followed by new layouts of both revisions and a new
full sign-off of every level. The testbench, the constraints and the layout
scripts are not frozen. The counter ECO leaves ``rtl/`` as it is. Its RTL
change stands as a patch in ``eco/`` that the build applies to a copy
(section 14).

14. ECO revision
================

Release 1.1 is the ECO revision of the reduced outline for the next stepping.
Its one change of function is in the event counters (section 3.6). A read of
``SLIP_COUNT``, ``CRC_COUNT`` or ``MF_ERR_COUNT`` returns the count and clears
it, and an event in the cycle of the clear counts as 1. In release 1.0.2 a read
leaves the count and a separate write clears it, at least one ring round trip
later, so the events between the two were lost and software's performance
counts fell short. The base and reduced revisions of release 1.0.2 stay as
they are.

The ECO is made on the reduced revision's routed layouts of release 1.0.2
(port-r04 and top-r07), whose RTL it carries.

The change is made as an ECO on the reduced revision's routed layout of each
level, the partition first and then the top with the partition's new views.
The netlist edit touches only the next-state logic of the three counters. New
cells take free sites without moving any placed cell, the clock tree is kept,
the nets touched are routed again, and pins and outline stay as they are. The
reduced layouts hold no spare cells, and bit 0 of each counter needs a new
term in its event and the clear, so the ECO adds cells on the base layers and
is not a metal-only change. The ODUXC counter ECO plan gives the edit, the
layout steps and the checks.

The ECO revision is held to every target of the reduced revision. Each ECO
netlist is proved equivalent to the RTL with the ECO's change applied, with
``scan_en`` held at 0 and the scan outputs left out, and the sign-off compares
each ECO layout with its reduced start for ports, pins, outline, placement and
clock tree. The chains keep their flops and order, and the scan shift
simulation runs every chain of the ECO netlists.
