====================================
ODUXC cross-connect slice, interface
====================================

1. Levels and conventions
=========================

The slice ``oduxc`` contains six port partitions ``oduxc_port`` (``u_port0`` to
``u_port5``). Section 2 lists the pins of the block and section 3 the ports of
the partition, which the top connects. The function behind the ports is given
in the ODUXC specification. T stands for ``NUM_TRIB`` and p for a port index,
0 to 5.

This document describes release 1.1, the ECO revision of the reduced outline.
Release 1.0.2, in the base and the reduced outline, differs from it only in the
three event counters (section 8.1).

Core signals are sampled and driven on the rising edge of ``core_clk`` and
ring signals on the rising edge of ``ring_clk``. All signals are active high
except ``rst_n`` and ``ring_rst_n``. Each input is driven by
``BUFx4_ASAP7_75t_R`` and each output drives 5 fF. A budget is the share of
the clock period used outside the block, before an input or after an output,
counted from the mean clock arrival at the port registers.

2. Top ports
============

The block has the pins below. Line ports of port p carry the prefixes
``rx<p>_`` and ``tx<p>_`` and sit under partition p, in port order.

===========================  ===  =====  ==========  =================  ==========================
Port                         Dir  Width  Clock       Edge               Budget
===========================  ===  =====  ==========  =================  ==========================
``core_clk``                 in   1                  north, centre
``ring_clk``                 in   1                  west
``rst_n``                    in   1      async       west
``ring_rst_n``               in   1      async       west
``rx<p>_data``               in   128    core_clk    south, west half   input 36% (257 ps)
``rx<p>_valid``              in   1      core_clk    south, west half   input 36% (257 ps)
``rx<p>_frame``              in   1      core_clk    south, west half   input 36% (257 ps)
``rx<p>_mframe``             in   1      core_clk    south, west half   input 36% (257 ps)
``tx<p>_data``               out  128    core_clk    south, east half   output 40% (286 ps)
``tx<p>_valid``              out  1      core_clk    south, east half   output 40% (286 ps)
``tx<p>_frame``              out  1      core_clk    south, east half   output 40% (286 ps)
``tx<p>_mframe``             out  1      core_clk    south, east half   output 40% (286 ps)
``mf_sync``                  in   1      core_clk    north              input 55% (393 ps)
``oam_cal_busy``             out  1      core_clk    north              output 50% (357 ps)
``oam_cal_reject``           out  1      core_clk    north              output 50% (357 ps)
``oam_mf_err``               out  1      core_clk    north              output 50% (357 ps)
``oam_slip[5:0]``            out  6      core_clk    north              output 50% (357 ps)
``oam_crc_err[5:0]``         out  6      core_clk    north              output 50% (357 ps)
``oam_page[5:0]``            out  6      core_clk    north              output 50% (357 ps)
``ring_in_data[15:0]``       in   16     ring_clk    west               input 45% (2.25 ns)
``ring_in_valid``            in   1      ring_clk    west               input 45% (2.25 ns)
``ring_out_data[15:0]``      out  16     ring_clk    west               output 45% (2.25 ns)
``ring_out_valid``           out  1      ring_clk    west               output 45% (2.25 ns)
``scan_en``                  in   1      shift       west               40% of 10 ns in shift
``scan_in[68:0]``            in   69     shift       west               40% of 10 ns in shift
``scan_out[68:0]``           out  69     shift       west               40% of 10 ns in shift
===========================  ===  =====  ==========  =================  ==========================

West pins lie in the lower 80% of the west edge, below the strip that the
outline revision cedes. Scan chain c of the top is bit c of ``scan_in`` and
``scan_out`` (0 and 1 on ``core_clk``, 2 on ``ring_clk``), and chain k of port
p is bit 3 + 11p + k (k = 0 to 9 on ``core_clk``, 10 on ``ring_clk``). In
``func`` mode ``scan_en`` is 0 and the scan ports are cut from timing by an
exception with its written reason.

3. Partition ports
==================

The partition has the ports below. All ports except the clocks are registered
just inside the partition, and ``core_rst`` and ``ring_rst`` feed a local
register first.

=============================================  ===  =====  ======  ==============================================
Port                                           Dir  Width  Edge    Meaning
=============================================  ===  =====  ======  ==============================================
``core_clk``                                   in   1      north   Core clock, at the centre of the edge
``ring_clk``                                   in   1      west    Ring clock
``core_rst``, ``ring_rst``                     in   1      north   Synchronized resets from the top
``rx_data[127:0]``                             in   128    south   Line input, west half
``rx_valid``, ``rx_frame``, ``rx_mframe``      in   1      south   Line input markers, west half
``tx_data[127:0]``                             out  128    south   Line output, east half
``tx_valid``, ``tx_frame``, ``tx_mframe``      out  1      south   Line output markers, east half
``rdq_out_valid``                              out  1      north   Request valid
``rdq_out_data``                               out  1      north   Data flag, the macro is read
``rdq_out_port[2:0]``                          out  3      north   Source port
``rdq_out_trib[6:0]``                          out  7      north   Source tributary
``rdq_out_addr[8:0]``                          out  9      north   Address in the source's buffer
``rdq_in_valid``                               in   1      north   Request valid at the source
``rdq_in_data``                                in   1      north   Data flag at the source
``rdq_in_trib[6:0]``                           in   7      north   Source tributary
``rdq_in_addr[8:0]``                           in   9      north   Address to read
``rdd_out_valid``                              out  1      north   Response valid
``rdd_out_data[127:0]``                        out  128    north   Word read, 0 for a stuff request
``rdd_out_info[23:0]``                         out  24     north   Source tributary's write state (section 5)
``rdd_in_valid``                               in   1      north   Response valid at the requester
``rdd_in_data[127:0]``                         in   128    north   Word read
``rdd_in_info[23:0]``                          in   24     north   Source tributary's write state
``mf_start``                                   in   1      north   Multiframe start, one-cycle pulse
``cal_slot[6:0]``                              in   7      north   Slot whose entry the check reads
``cal_standby``                                in   1      north   1 reads the standby page, 0 the active one
``cal_lock``                                   in   1      north   Standby pages locked, level
``cal_swap``                                   in   1      north   Swap pages, sampled with ``mf_start``
``cal_valid``                                  out  1      north   Entry of the slot read is valid
``cal_port[2:0]``                              out  3      north   Source port of that entry
``stat_slip``                                  out  1      north   One pulse per slip
``stat_crc_err``                               out  1      north   One pulse per justification error
``stat_rx_en``, ``stat_tx_en``                 out  1      north   ``CTRL.rx_en`` and ``CTRL.tx_en``
``stat_page``                                  out  1      north   Active page
``ring_in_data[15:0]``, ``ring_in_valid``      in   17     west    Ring from the previous station
``ring_out_data[15:0]``, ``ring_out_valid``    out  17     east    Ring to the next station
``scan_en``                                    in   1      west    Scan enable
``scan_in[10:0]``                              in   11     west    Chains 0 to 9 on ``core_clk``, 10 on ring
``scan_out[10:0]``                             out  11     west    Chain outputs, tied low in the RTL
=============================================  ===  =====  ======  ==============================================

4. Line streams
===============

The line streams follow the frame model of the ODUXC specification, section 2.
The line input has no flow control. A word with ``rx<p>_valid`` = 0 is a gap
and is ignored. The ingress takes words only while its core domain is out of
reset and ``CTRL.rx_en`` = 1.

With ``CTRL.tx_en`` = 1, from the first ``mf_start`` after reset on, port p
drives ``tx<p>_valid`` = 1 in every cycle, so each port moves one word per
cycle in each direction. The overhead word of each frame has ``tx<p>_frame`` =
1 and that of frame 0 also ``tx<p>_mframe`` = 1. Output slot s occurs in the
same cycle on every port. The content of payload and overhead words is given in
the ODUXC specification, sections 3.4 and 7.

The line timing is fixed by the two constants below, both in ``core_clk``
cycles. D was measured in simulation of the RTL, and L follows from the
ingress pipeline of the RTL.

* D = 14. When ``mf_sync`` is first sampled at edge k and places the
  multiframe counter at position 0, edge k + 14 drives ``tx<p>_mframe`` = 1.
* L = 4. A data word sampled at ``rx<q>_data`` at edge n is written to the
  buffer, and counted in the returned wr_addr, at edge n + 4. The macros
  capture the write at the same edge as wr_addr advances.

5. Crossbar and calendar ports
==============================

A request leaves the requester at ``rdq_out_*`` in cycle 3 of the read path.
The top decodes ``rdq_out_port`` one-hot, keeps the lowest-numbered requester
of each source and registers the request once at the spine centre, so the
source registers it at ``rdq_in_*`` two edges later. The source drives the
response at ``rdd_out_*`` two edges after that, and the top returns it through
one register, so the requester registers it at ``rdd_in_*`` six edges after its
request left. A response is present (``rdd_in_valid`` = 1) for each request
that was valid. The info field of a response is packed as follows.

============  ========  ====================================================
Bits          Field     Meaning
============  ========  ====================================================
[8:0]         wr_addr   Next address the source tributary's writer will write
[9]           wr_lap    Lap bit of wr_addr
[23:10]       Cm        Latest accepted Cm of the source tributary (cm_next)
============  ========  ====================================================

During a check the top drives ``cal_slot`` and ``cal_standby``, and the
partition answers with ``cal_valid`` and ``cal_port`` three edges later. The
answer is the valid bit of ``CAL[cal_slot]`` of the chosen page and the
``src_port`` of ``TX_SRC`` for that entry's out_trib in the same page.
``cal_lock`` is high from the accepted ``SWITCH`` until the swap or the
rejection. ``cal_swap`` is sampled with ``mf_start``, and the partition then
takes its other page as active from frame 0 of that multiframe on.

6. Multiframe timing
====================

``mf_timing`` counts positions 0 to T(T + 1) − 1, one per cycle, and issues
``mf_start`` to the partitions at position 0. ``mf_sync`` is a one-cycle pulse
marking position 0, and position 0 falls at the edge at which that pulse is
sampled (section 4). After reset the counter is unlocked and stands at position
0 at edge k + 3 of section 11, as if ``mf_sync`` had been sampled there. Until
the first ``mf_sync``, an enabled port therefore drives ``tx<p>_mframe`` = 1 at
edges k + 17 + n·T(T + 1). The outcomes of the other cases are listed below.

==========================================  ==============================================  ======
Case                                        Outcome                                         Errors
==========================================  ==============================================  ======
First ``mf_sync`` after reset               Counter set to 0 in that cycle, locked          0
``mf_sync`` at position 0                   No change                                       0
``mf_sync`` early, at a position k ≠ 0      Counter set to 0 in that cycle                  1
``mf_sync`` late by k cycles                Position 0 passes as missing, then the late     2
                                            pulse sets the counter to 0
``mf_sync`` missing while locked            Counter runs on through position 0              1
No ``mf_sync`` while unlocked               Counter runs on, no error                       0
==========================================  ==============================================  ======

Each error pulses ``oam_mf_err`` once and adds one to ``MF_ERR_COUNT``. A
counter set to 0 away from the expected position cuts the multiframe in
progress at all outputs, which restart at frame 0 D cycles after the pulse.
The lock is lost only by a core reset.

7. Register ring
================

The ring carries 16-bit words with a valid bit on ``ring_clk``. Its path is
``ring_in`` to the head, the top's station (hop 0), the station of port 0 (hop
1) and so on to port 5 (hop 6), back to the head and out at ``ring_out``. The
top's station adds one ``ring_clk`` register stage and each partition two, its
input register and the station's output register. A request and a response are
each two valid words in consecutive cycles, W0 and then W1, packed as follows.

==========  ================================  ==========================================
Bits        Request                           Response
==========  ================================  ==========================================
W0 [15]     0                                 1
W0 [14]     1 for a write                     1 for a write
W0 [13]     station, bit 2                    1 for an error
W0 [12:11]  station, bits 1 and 0             0
W0 [10:0]   register address                  register address
W1 [15:0]   write data, any value for a read  read data for a read, the request's W1
                                              as sent (all 16 bits) for a write, 0 for
                                              an error
==========  ================================  ==========================================

The host sends a request only after the W1 of the previous response has left
``ring_out``. The head ends an access two ``ring_clk`` cycles after it drives
that W1 onto ``ring_out``, and refuses a request sampled at ``ring_in`` before
then. It answers such a request with an error response and does not forward
it, so a request can never overtake an earlier one. The refusal reply waits
only while a returning response passes the head's output. It goes out in the
first two consecutive cycles free of such a response, and so usually ahead of
the response of the access outstanding. A further request that arrives while a
refusal reply still waits is dropped without a reply. A request for station 7
passes all stations and is answered by the head with an error. The response
time depends on the clock crossing and is not fixed. ``ring_out_data`` is 0 in
every cycle in which ``ring_out_valid`` is 0, in reset too.

A station answers with an error, without effect, an access to an unmapped
address, a write to a read-only register, a standby write while the pages are
locked, a write naming a tributary out of range (section 8), and an access
that meets a core reset of its station as section 11 gives.

8. Registers
============

Registers are 16 bits wide and reset to 0, and unused bits read as 0. Indexes
s, t and o at T or above are unmapped. A write of ``SLOT_MAP``, ``CAL`` or
``TX_SRC`` whose tributary field is T or more is refused with an error response
and not stored, so no state array is indexed out of range. The access types are
RW (read and write), RO (read only), RCR (read clears, a read returns the count
and clears it and a write of any value clears it, section 8.1) and RS (a write
starts an action, a read returns the last accepted value). Each port station
(hop 1 + p) holds the registers below.

========  ================  ==========================================  ======  ============================================
Address   Name              Bits                                        Access  Effect of a write
========  ================  ==========================================  ======  ============================================
0x000     ``CTRL``          [0] rx_en, [1] tx_en                        RW      Enables each direction (section 12)
0x001     ``STATUS``        [0] active page, [1] locked by a pending    RO
                            check or swap, [2] ingress aligned
0x002     ``SLIP_COUNT``    [15:0] slips, saturating                    RCR     Clears the count (section 8.1)
0x003     ``CRC_COUNT``     [15:0] justification errors, saturating     RCR     Clears the count (section 8.1)
0x100+s   ``SLOT_MAP[s]``   [15] valid, [14] first, [6:0] trib          RW      From the next word of slot s
0x200+t   ``RX_BASE[t]``    [8:0] region base                           RW      Restarts the writer at the base, lap 0
0x280+t   ``RX_END[t]``     [8:0] region end                            RW      Next advance from it or beyond wraps to base
0x300+t   ``RX_SLOTS[t]``   [6:0] slot count                            RW      P of the tributary at once
0x400+s   ``CAL[s]``        [15] valid, [14] first, [6:0] out_trib      RW      Standby page, refused while locked
0x480+o   ``TX_SRC[o]``     [12:10] src_port, [6:0] src_trib            RW      Standby page, refused while locked
0x500+o   ``TX_BASE[o]``    [8:0] source region base                    RW      Standby page, refused while locked
0x580+o   ``TX_END[o]``     [8:0] source region end                     RW      Standby page, refused while locked
0x600+o   ``TX_SLOTS[o]``   [6:0] slot count                            RW      Standby page, refused while locked
========  ================  ==========================================  ======  ============================================

Reads of ``CAL``, ``TX_SRC``, ``TX_BASE``, ``TX_END`` and ``TX_SLOTS`` return
the standby page, and the active page cannot be read. After a swap the standby
page holds what was active before it. The top station (hop 0) holds the
registers below.

========  ================  ==========================================  ======  ============================================
Address   Name              Bits                                        Access  Effect of a write
========  ================  ==========================================  ======  ============================================
0x000     ``SWITCH``        [5:0] port mask                             RS      Starts a check (section 9)
0x001     ``CAL_STATUS``    [0] busy, [1] rejected, [2] conflict,       RO
                            [3] disabled source
0x002     ``MF_ERR_COUNT``  [15:0] multiframe errors, saturating        RCR     Clears the count (section 8.1)
========  ================  ==========================================  ======  ============================================

8.1 Event counters
------------------

``SLIP_COUNT`` and ``CRC_COUNT`` of port p and ``MF_ERR_COUNT`` count the
events that pulse ``oam_slip[p]``, ``oam_crc_err[p]`` and ``oam_mf_err``. Each
is 16 bits wide and saturates at 0xFFFF. An event is counted at one
``core_clk`` edge, and section 10 gives the edge of its pulse.

A ring access to a counter executes at one ``core_clk`` edge C of its station's
core domain. C is not visible at the ports. It lies after the request's W1 is
sampled at ``ring_in`` and before the response's W0 is driven on ``ring_out``.
A read returns the count held before edge C, which takes in every event since
the last clear whose pulse is driven up to edge C. At edge C the counter is
cleared to 1 when an event is counted at C and to 0 otherwise, so that event,
whose pulse is driven at C + 1, is the first of the next count. A write clears
the counter at its edge C by the same rule, whatever the data, and its response
returns the request's W1 (section 7), so the count before a write is discarded.
The table gives the response and the count after edge C for each case, n being
the count before it.

==============  ===========  ==============  ==============  ==============
Access at C     Event at C   Count before C  Response data   Count after C
==============  ===========  ==============  ==============  ==============
none            no           n               none            n
none            yes          n below 0xFFFF  none            n + 1
none            yes          0xFFFF          none            0xFFFF
read            no           n               n               0
read            yes          n               n               1
write           no           n               request's W1    0
write           yes          n               request's W1    1
==============  ===========  ==============  ==============  ==============

A read at 0xFFFF thus returns 0xFFFF and leaves 0, or 1 with an event at C.
Events beyond 0xFFFF are not counted, though their pulses are driven, so a
read that returns 0xFFFF stands for at least 65,535 events. While no read
returns 0xFFFF and no write intervenes, successive reads of a counter lose no
event. The values they return add up to the pulses driven from edge C + 1 of
the access before the first of them, or from the release of a core reset, up
to edge C of the last.

A read whose response is lost to a ring reset (section 11) has executed once
or not at all, and the host cannot tell which. If it executed, the counter was
cleared at its edge C by the rule above and the count it read is lost.
Otherwise the counter is untouched. The counter keeps counting through the ring
reset, so the next read returns the events after the last edge C that
executed. Software that loses a counter read to a ring reset must treat the
interval since its previous read as incomplete and read the counter again
after the reset to start a new interval. A total that must stay exact across
ring resets can only be taken from the pulses of section 10.

A core reset clears the counters, and a counter access that meets it is
answered as section 11 gives. A counter read that reaches its station inside
the window after the release (section 11) is either answered with an error, and
has no effect, or executed, and the order is free. Executed, it returns the
events counted since the core domain left reset and clears the counter by the
rule above. ``SLIP_COUNT`` and ``CRC_COUNT`` return 0 there, because the reset
disables both directions of every port. ``MF_ERR_COUNT`` returns 0 unless an
``mf_sync`` has already locked the timing and a later one has erred.

In release 1.0.2 the three counters are RC. A read returns the count held before
its edge C and leaves the counter as it is. A write clears the counter to 0 at
its edge C, and an event counted at that edge is lost.

9. Calendar switchover
======================

Software writes the standby pages of the ports it changes and then writes
``SWITCH`` with a mask M, bit p standing for port p. A ``SWITCH`` write while a
check or swap is pending, or with M = 0, gets an error response and has no
effect. An accepted write sets ``CAL_STATUS.busy`` and ``oam_cal_busy``,
clears the three rejection bits of ``CAL_STATUS`` with ``oam_cal_reject``, and
locks the standby pages of all ports.

The check takes each slot s in turn and lasts T + 5 ``core_clk`` cycles. It
ends at edge C + T + 5, C being the edge at which the ``SWITCH`` write executes
(section 8.1). Port p uses its standby page when M[p] = 1 and its active page
otherwise. When ``CAL[s]`` of that page is valid, its source port q is
``TX_SRC[out_trib].src_port`` of the same page. The page set is rejected for a
conflict when two ports name the same q in one slot, and for a disabled source
when a valid entry names q ≥ 6 or a port with ``CTRL.rx_en`` = 0. A rejection
sets ``rejected`` and the bit of each cause found, raises ``oam_cal_reject``
until the next accepted ``SWITCH``, clears busy and unlocks the pages, and
nothing switches.

A page set that passes is swapped by all ports in M at the same multiframe
boundary, the first whose position 0 (section 6) falls at edge C + T + 4 or
later, because the check samples ``mf_start`` two edges after position 0.
This is the first or second boundary after edge C. Busy then clears, the pages
unlock and ``oam_page`` and ``STATUS[0]`` show the new active pages. Ports
outside M are untouched. An output tributary whose ``TX_SRC``, ``TX_BASE``,
``TX_END`` and ``TX_SLOTS`` are equal in both pages runs on without a word
lost, repeated or corrupted.

10. OAM status
==============

The top registers the status outputs below at the north edge.

===================  ===========  ==========================================================
Output               Kind         Meaning
===================  ===========  ==========================================================
``oam_cal_busy``     level        A check or swap is pending (``CAL_STATUS.busy``)
``oam_cal_reject``   level        The last check rejected its page set
``oam_mf_err``       pulse        One cycle per multiframe error (section 6)
``oam_slip[p]``      pulse        One cycle per slip of port p
``oam_crc_err[p]``   pulse        One cycle per justification error at port p
``oam_page[p]``      level        Active page of port p
===================  ===========  ==========================================================

Events of one kind in consecutive cycles give consecutive high cycles, so the
number of high cycles equals the number of events. A slip, a justification
error or a multiframe error counted in its counter (section 8.1) at
``core_clk`` edge E drives its pulse at edge E + 1. Seen from the ports, each
pulse follows the event that causes it by the edges in the next table.

===================  ===================================================================  ==========
Output               Event at ``core_clk`` edge n                                         Pulse edge
===================  ===================================================================  ==========
``oam_crc_err[p]``   The overhead word carrying the failed JC is sampled at ``rx<p>_*``   n + 6
``oam_mf_err``       An erring ``mf_sync`` is sampled, or the locked counter reaches      n + 2
                     position 0 without one
``oam_slip[p]``      ``tx<p>_*`` drives the word of the request whose response found      n + 3
                     the slip
===================  ===================================================================  ==========

11. Resets
==========

A release of ``rst_n`` first sampled high at ``core_clk`` edge k takes the core
domain out of reset for edge k + 4, and inputs sampled at edge k + 4 or later
are acted on. The release passes the two flops of the synchronizer, one
register at the top and one in the partition. The same holds for ``ring_rst_n``
on ``ring_clk``. Both levels leave reset at the same edge.

A core reset alone drops the line input and returns all core registers to their
reset values. Both directions of all ports are disabled, both calendar pages
and all configuration are cleared and ``mf_timing`` is unlocked. The outputs
``tx<p>_*`` and ``oam_*`` are 0. After the release, line words are still
ignored until software sets ``CTRL.rx_en``. Because ``mf_timing`` issues
``mf_start`` at edge k + 4, the output starts as soon as ``CTRL.tx_en`` is set,
at the current position of the multiframe, as in section 12. An ``mf_sync`` at
edge k + 4 is taken as the first after reset.

The ring accesses that meet a core reset, of any length, are answered as
follows. An access whose acknowledge the station's core side raised before the
reset is answered either with its result or with an error, and which of the
two is free. A read answered with its result returns the value read before the
reset. Any other access in progress at a station when the reset begins, or
reaching it during the reset, is answered with an error and is not executed,
except after a reset so short that the core side is armed again before it
sees the access's request; that access is executed once and answered with its
result. No access is answered with success and data other than its own
result. The core side of a station is armed again at edge k + 4, or, if the
request of an access is still high there, once it has seen that request low.
The station answers with an error until two to three ``ring_clk`` cycles after
that. An access that reaches it inside that window is either answered with an
error or executed, and the order is free. A later access is executed. Section
8.1 gives what a counter read in that window returns.

A ring reset alone leaves traffic, registers and OAM outputs running. Ring
words in flight and words presented while the ring domain is in reset are
lost. An access in flight is lost or completes once, so a write can take
effect without a response, and the host repeats it after the reset. A counter
read can likewise clear its counter without a response (section 8.1). A request
presented at ``ring_clk`` edge k + 4 is taken. When the core side of a station
still holds the acknowledge of an access from before the reset, the station
delays a new access until the handshake is idle and then executes it once.

12. Meeting requests
====================

The table gives the outcome wherever requests can meet on one address or
resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Buffer write and read of one address in one cycle
     - The read returns the word as it was before the write. This happens at
       fill 0, which is a slip, and at fill R, where the oldest word is read
       correctly.
   * - Two output ports name one source port in one slot
     - The check rejects the page set as a conflict and nothing switches, so
       active pages never contain the case. At the crossbar the
       lower-numbered requester would be served and the other would get no
       response.
   * - A bridge, one source tributary read by several output tributaries in
       different slots, on one port or several
     - Allowed. Each reader keeps its own pointer and receives every data word.
   * - A ring write to a standby page while a check or swap is pending
     - Error response, no effect. ``CTRL``, ``SLOT_MAP``, ``RX_*`` and the
       counters are written as usual.
   * - A ``CTRL`` write that changes rx_en while a check runs
     - The order is free. The check may or may not see the new value.
   * - A ring access that meets a core reset of its station
     - Section 11.
   * - A second ring request while one is outstanding
     - The head answers it with an error and does not forward it (section 7).
   * - rx_en cleared in mid-traffic
     - From edge C + 1 of the ``CTRL`` write the ingress discards words and
       is unaligned, and no word still in it updates tributary state, the
       buffer or ``CRC_COUNT``. Tributary state is kept and the buffer keeps answering reads, so the
       readers of its tributaries underflow, slip and recentre repeatedly.
       When rx_en is set again the ingress aligns on the next ``rx_mframe``.
   * - tx_en cleared in mid-traffic
     - From edge C + 1 of the ``CTRL`` write (section 8.1) ``tx<p>_*`` are 0
       and no request is issued. No word, response or justification still in
       the egress updates output tributary state from that edge, and the
       responses in flight are dropped. When tx_en is set again the output
       resumes at the current position of the shared multiframe, and
       ``tx<p>_valid`` returns when the first word entered after the write
       reaches the output. A tributary in TRACK resumes with its read pointer
       as it stood after edge C, so its first read reads the address that
       followed its last read before the clear, unless a slip recentred the
       pointer after that read. It may then slip once and recentre.
   * - ``mf_sync`` early, late or missing
     - Section 6.
   * - A JC with a CRC-8 failure or Cm > P
     - The JC is ignored and cm_next is kept, so the tributary's next
       multiframe uses its previous Cm. ``CRC_COUNT`` counts it and
       ``oam_crc_err[p]`` pulses once.
   * - A slip
     - ``SLIP_COUNT`` counts it, ``oam_slip[p]`` pulses once, the read pointer
       is recentred and the output tributary's words are discontinuous there
       (ODUXC specification, section 7.4).
   * - A counter read in the cycle of an event, the event counted at the
       read's edge C
     - The read returns the count without that event and leaves the counter
       at 1, so the next read counts it (section 8.1). In release 1.0.2 the read
       leaves the count and the event is added to it.
   * - A counter write in the cycle of an event
     - The count before the write is discarded and the counter is left at 1.
       In release 1.0.2 the clear wins and that event is not counted.
   * - A counter read at 0xFFFF
     - Returns 0xFFFF and leaves 0, or 1 with an event at its edge C.
   * - A counter read whose response is lost to a ring reset
     - Executed once or not at all. If executed, its count is lost and the
       counter restarts at its edge C, and the next read returns the events
       since then. Otherwise the next read returns all events since the
       previous read.
   * - A counter read in the first cycle after a core reset ends, reaching
       its station inside the window of section 11
     - The order is free. Either an error response without effect, or the
       read executes, returns the events since the release (0 for
       ``SLIP_COUNT`` and ``CRC_COUNT``) and clears the counter.
   * - Region reconfiguration of a live tributary
     - A ``RX_BASE`` write restarts the writer at the new base and wins over
       the advance of that cycle. After an ``RX_END`` write the writer returns
       to ``RX_BASE`` at its next advance from the new end or beyond.
       ``RX_SLOTS`` applies at once, with a normal pattern from the next
       multiframe.
       The reader's region changes only with its page. Until writer and reader
       agree, the reader slips and recentres, and only that tributary is hit.
   * - A response and the kernel update one output tributary in one cycle
     - A response that moves the read pointer wins, and the kernel's request
       of that cycle is stale (ODUXC specification, section 6.2).
   * - A page swap changes an output tributary's source
     - The tributary reconnects and carries zero data words until TRACK
       (ODUXC specification, section 7.1). A change of region or slot count
       alone keeps it in TRACK, where it may slip once and recentre.
   * - A connection removed and later restored with the same source
     - It resumes in TRACK with its old pointer and may slip once and
       recentre.
   * - Reset of one domain alone, and the first cycle after it
     - Section 11.
