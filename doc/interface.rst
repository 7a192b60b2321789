=====================
rpl_engine interface
=====================

The engine sits between the packet parser, the lane distributor, the eight
AES-GCM lanes and the packet buffer's release queue. It takes one ESP header
descriptor per packet, checks it against the SA's anti-replay window, sends the
packets that may be new to the lanes, and releases every packet to the packet
buffer in the order in which it arrived, with a disposition code. Software sees
a small register block on its own clock.

All ports except the register port are on ``core_clk`` (850 MHz, or 1 GHz in the
fast speed grade). The register port is on ``reg_clk`` (200 MHz), which is
asynchronous to ``core_clk``. Every signal is active high unless its name ends in ``_n``. A transfer on a
valid/ready port happens at a rising edge of ``core_clk`` at which both valid
and ready are high.

Ports
=====

Budgets are input and output delays outside the block, counted from the mean
clock arrival at the block's registers, with a BUFx4 LVT driver and a 5 fF
load on every port. The same figure applies to the inputs and the outputs of an
interface.

Packet interfaces
-----------------

============== ===== ====== ========= ===== =========== ===========
port           width dir    clock     edge  budget (ns) at 1 GHz
============== ===== ====== ========= ===== =========== ===========
pd_valid       1     in     core_clk  west  0.47        0.400
pd_ready       1     out    core_clk  west  0.47        0.400
pd_data        128   in     core_clk  west  0.47        0.400
dsp_valid      1     out    core_clk  north 0.53        0.451
dsp_ready      1     in     core_clk  north 0.53        0.451
dsp_data       128   out    core_clk  north 0.53        0.451
lrN_valid      1     in     core_clk  north 0.59        0.502
lrN_data       48    in     core_clk  north 0.59        0.502
cd_valid       1     out    core_clk  east  0.47        0.400
cd_ready       1     in     core_clk  east  0.47        0.400
cd_data        128   out    core_clk  east  0.47        0.400
============== ===== ====== ========= ===== =========== ===========

N runs from 0 to 7, so there are eight lane result ports, ``lr0_valid`` and
``lr0_data`` to ``lr7_valid`` and ``lr7_data``. They have no ready.

Register pins
-------------

============== ===== ====== ========= ===== ===============
port           width dir    clock     edge  budget (ns)
============== ===== ====== ========= ===== ===============
reg_req        1     in     reg_clk   south 2.0
reg_write      1     in     reg_clk   south 2.0
reg_addr       16    in     reg_clk   south 2.0
reg_wdata      32    in     reg_clk   south 2.0
reg_ack        1     out    reg_clk   south 2.0
reg_rdata      32    out    reg_clk   south 2.0
============== ===== ====== ========= ===== ===============

Clocks, resets and test
-----------------------

============== ===== ====== ========= ===== ==========================================
port           width dir    clock     edge  budget
============== ===== ====== ========= ===== ==========================================
core_clk       1     in     clock     south 1.176 ns period (1.000 ns), 10 ns in shift
reg_clk        1     in     clock     south 5.0 ns period, 10 ns in shift
core_rst_n     1     in     async     south synchronised inside, bounded to one period
reg_rst_n      1     in     reg_clk   south 2.0 ns, synchronised inside
scan_en        1     in     shift     south 0 in func, 1 in shift, 2.0 ns in shift
test_mode      1     in     shift     south 0 in func, 1 in shift, 2.0 ns in shift
scan_in        16    in     shift     south 2.0 ns in shift
scan_out       16    out    shift     south 2.0 ns in shift
============== ===== ====== ========= ===== ==========================================

``reg_clk`` may run at any period from 5.0 ns to 9.6 ns, and the bounds in
``reg_clk`` cycles hold for each.

In the scan shift mode both clock ports run at 100 MHz and every port has a
2.0 ns budget. Chain 15 holds the ``reg_clk`` flops and is shifted by
``reg_clk``. Chains 0 to 14 hold the ``core_clk`` flops. ``scan_out`` is driven
low in the RTL and carries the chains once they are stitched. ``scan_en`` and
``test_mode`` must be held low in functional operation.

The parameter ``BYPASS_ENTRIES`` (B below) sets the commit stage's bypass depth.
The product value lies between 2 and 4 and is fixed after the first synthesis.
B of 1 is legal in the RTL but does not meet the throughput below.

Packet flow
===========

Handshakes
----------

On every valid/ready port the following rules hold.

* A source never waits for ready before it raises valid.
* Once the engine raises ``dsp_valid`` or ``cd_valid``, it holds valid and data
  unchanged until the transfer, with one exception: a core reset withdraws valid
  without a transfer (see Resets).
* ``pd_ready``, ``dsp_valid`` and ``cd_valid`` never depend on ``pd_valid``,
  ``dsp_ready`` or ``cd_ready`` in the same cycle.
* The engine does not require the parser to hold ``pd_valid`` and ``pd_data``
  steady while ``pd_ready`` is low, although it may.
* A lane result is taken at every ``core_clk`` edge at which its ``lrN_valid``
  is high. All eight ports can deliver in the same cycle.

Order and counts
----------------

Every descriptor accepted on ``pd_*`` is released exactly once on ``cd_*``, in
the order of acceptance, unless a core reset removes it first. A descriptor
that passes the pre-check is dispatched exactly once on ``dsp_*``, in the same
order, and before its release. Rejected descriptors are not dispatched, and an SA
init can flush a packet before or after its dispatch. The release says which,
in the dispatched bit of the commit descriptor.

Each accepted descriptor takes a reorder buffer tag. Tags are given out in
order of acceptance, rejects included, starting from 0 after a core reset and
counting modulo 128. At most 128 packets are held between acceptance and
release, and ``pd_ready`` stays low while all 128 tags are in use.

The lanes must return exactly one result for each dispatched packet, with the
tag and the echo fields of its dispatch word. Results may come back in any
order and after any delay.

Throughput and latency
----------------------

The engine takes one descriptor and makes one release every two ``core_clk``
cycles, sustained, whatever the mix of SAs, including back-to-back packets on
one SA. It may accept descriptors in two consecutive cycles, but never more
than one per two cycles on average. We measure ``cycles_per_commit`` from the
first to the last release of a sustained phase in which every packet passes the
pre-check and the lanes answer after a fixed delay, and it must not exceed 2.0.

The pre-check latency is the number of ``core_clk`` cycles from the edge at
which a descriptor is accepted on ``pd_*`` to the edge at which it is
dispatched on ``dsp_*``, printed by the bench as ``precheck_latency_cycles``.
It is at most 6 for a descriptor that meets no contention, which means that
``dsp_ready`` stays high, a tag is free and no earlier descriptor is held up in
front of it. Of these six cycles, one can be the wait for a read slot.

Field layouts
=============

Parser descriptor, ``pd_data``
------------------------------

======== ====== ========================================
bits     field  content
======== ====== ========================================
8:0      sa     SA index, 0 to 511
40:9     seq    the ESP header's 32-bit sequence number
127:41   handle packet handle, 87 bits, opaque
======== ====== ========================================

Dispatch word, ``dsp_data``
---------------------------

======== ========= ===========================================
bits     field     content
======== ========= ===========================================
6:0      tag       reorder buffer tag
15:7     sa        SA index
47:16    seq       sequence number as received
79:48    esn_high  inferred high half of the extended sequence number
127:80   handle    handle bits 47:0
======== ========= ===========================================

Lane result, ``lrN_data``
-------------------------

======== ========= ==============================================
bits     field     content
======== ========= ==============================================
6:0      tag       tag from the dispatch word
7        pass      1 for an ICV pass, 0 for an ICV fail
16:8     sa        echo of the dispatch word's SA
47:17    seq_low   echo of the dispatch word's seq bits 30:0
======== ========= ==============================================

Commit descriptor, ``cd_data``
------------------------------

======== ============ ======================================
bits     field        content
======== ============ ======================================
2:0      disposition  code from the table below
11:3     sa           SA index
12       dispatched   1 when the packet passed the pre-check
40:13    reserved     driven 0
127:41   handle       the descriptor's 87-bit handle
======== ============ ======================================

Dispositions
------------

Only PASS means that the packet is accepted. Every other code tells the packet
buffer to drop the packet.

==== ================ ========== ========================================================
code name             dispatched meaning
==== ================ ========== ========================================================
0    PASS             1          ICV passed and the packet was new at commit, so the
                                 window took it
1    REPLAY           0          rejected at pre-check: window bit set, older than top
                                 minus 511, or the inferred high half would leave the
                                 32-bit range
2    DUPLICATE        0          rejected at pre-check: a packet of the same SA and the
                                 same 32-bit sequence number was still pending
3    ICV_FAIL         1          the lane reported an ICV fail
4    LATE_REPLAY      1          ICV passed, but the commit re-test found the bit set or
                                 the ESN older than top minus 511
5    SA_INIT          0 or 1     flushed by an SA init
6    RESULT_CONFLICT  1          two or more lanes returned the packet's tag in one cycle
7    (unused)                    never driven
==== ================ ========== ========================================================

Where REPLAY and DUPLICATE both apply, the engine gives REPLAY.

The dispatched bit is 1 exactly when the packet passed the pre-check, and 0
when it is never transferred on ``dsp_*``. A packet with the bit at 1 was
transferred on ``dsp_*`` before its release and is released only after its
lane result has come back. Releases before 2.2 (ID 0x52504C02 and lower) kept
this order except after a lane fault, see Where requests meet.
The engine guarantees that it took that result at least 2B + 4 ``core_clk``
edges before the edge of the release transfer (8 edges at B = 2). It does not
see the lane's output to the packet buffer, so the order of a lane's output and
its result is the system's to keep. Where every lane delivers its output no
later than its result, the packet buffer can free the output at a release with
the bit at 1.

For SA_INIT the bit tells the two ways of a flush apart. An init that meets a
packet before the pre-check has queued it for dispatch stops the dispatch, and
the packet is released with the bit at 0. A packet that had passed the
pre-check when the init met it is dispatched, waits for its lane result and is
released with the bit at 1. This includes a packet whose dispatch word is held
back by a low ``dsp_ready`` when the init meets it, which is then dispatched
once ``dsp_ready`` rises, possibly after the SA_INIT write has been
acknowledged. A packet that the pre-check rejected as REPLAY or DUPLICATE and
that the init meets later is released as SA_INIT with the bit at 0, because it
is never dispatched. The cycle that divides the first two cases is given in
the specification (section SA init). Seen from the ports, which case a flushed
packet falls in is free, but the bit always agrees with ``dsp_*``.

Anti-replay rules
=================

These rules give the expected disposition of every packet. A fresh SA, and an
SA after an init or a core reset, has top 0 and an empty window.

ESN inference. With the SA's top T split into the high half Th and the low half
Tl, and W = 512:

* If Tl is 511 or more, the high half is Th when seq is at least Tl minus 511,
  and Th + 1 otherwise. If Th + 1 would exceed 2^32 - 1, the packet is REPLAY.
* If Tl is below 511, the high half is Th - 1 when seq is at least
  Tl - 511 + 2^32, and Th otherwise. If Th - 1 would be negative (Th is 0), the
  packet is REPLAY.

Pre-check verdict. With ESN = (high half, seq), the packet is REPLAY when ESN is
at most T and either T minus ESN exceeds 511 or the window bit for ESN is set.
Otherwise it is DUPLICATE when a pending packet of the same SA has the same
32-bit sequence number. Otherwise it passes and is dispatched. A packet is
pending from its pass at pre-check until its release on ``cd_*``, or until an
SA init of its SA flushes it, whichever comes first. A packet that the init
flushes while its commit is already under way is no longer pending either.

Commit. A packet that passed pre-check and got an ICV pass is tested again
against the newest window of its SA. If ESN is above the top, the window slides
to ESN (an advance of 512 or more empties it) and the packet is PASS. If ESN is
at most the top and within 511 of it with its bit clear, the bit is set and the
packet is PASS. Otherwise it is LATE_REPLAY and the window is unchanged. ICV
fails, conflicts, SA_INIT releases and pre-check rejects leave the window
unchanged.

Register port
=============

Protocol
--------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. All registers are 32 bits wide at byte addresses, decoded on
``reg_addr[15:2]``. Bits 1 and 0 of the address are ignored, and there are no
byte enables.

1. The requester sets ``reg_addr``, ``reg_write`` and, for a write,
   ``reg_wdata``, and raises ``reg_req``. It holds all four unchanged until
   ``reg_ack`` is high.
2. The engine performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the edge at which ``reg_ack`` rises and stays
   unchanged while ``reg_ack`` is high. For a write, ``reg_rdata`` carries no
   defined value.
3. The requester lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The requester may raise ``reg_req`` for the
   next access once it has seen ``reg_ack`` low.

``reg_ack`` rises only while ``reg_req`` is high, except at the first edge of
a register port reset (see Register reset alone), and falls only after
``reg_req`` has fallen. Every access is acknowledged, including those to
unmapped addresses.

Access bound
------------

We count ``reg_clk`` edges from the edge that first samples ``reg_req`` high
while the port is idle (edge 0) to the first edge after which ``reg_ack`` is
high. The engine captures address, data and write flag at edge 0 and passes the
request into ``core_clk`` at edge 1. The port is idle once ``reg_ack`` has
fallen, except after a register reset (below).

For an ordinary access the core needs at most five ``core_clk`` cycles, 5.9 ns
(5.0 ns in the 1 GHz grade):
three to pass the request through two synchroniser flops with one edge lost to
metastability, one to decode and perform the access and one to raise its
acknowledge. The acknowledge therefore changes between edges 2 and 3. It is
caught by the ``reg_clk`` synchroniser at edge 3, or at edge 4 if that edge is
lost, leaves the second flop one edge later, and sets ``reg_ack`` at the edge
after that.

An SA init adds its wait and its trip through the commit pipeline. After the
request has been decoded it waits at most four cycles for its C0 (up to two to
the next read slot and one commit slot of two cycles that was already given to
a packet), spends 2B + 2 cycles from C0 to the end of its write slot Cw, and
then raises the acknowledge. That is at most 2B + 11 ``core_clk`` cycles in the
core, 17.6 ns for B of 2 and 22.3 ns for B of 4 (15.0 and 19.0 ns at 1 GHz),
which ends before edge 6 in every case. Counting as above, ``reg_ack`` is then high by edge 9.

==================================================== ===========================
access                                               reg_ack high after at most
==================================================== ===========================
read or write of any register except SA_INIT         6 reg_clk cycles
SA_INIT write, B from 2 to 4                         9 reg_clk cycles
SA_INIT write that meets the reset sweep             131 reg_clk cycles
access that meets a core reset                       12 reg_clk cycles (131 for an
                                                     SA_INIT write)
return to idle, from reg_req sampled low             6 reg_clk cycles
==================================================== ===========================

After a core reset the core takes no request for 31 or 32 ``core_clk``
cycles, until the sweep has written its first 16 windows (specification,
Crossing). The fourth row holds for every access whose ``reg_ack`` had not
risen when the reset took effect, and for one whose edge 0 comes during the
reset or in that time. It counts from the first ``reg_clk`` edge after the core
reset ends, or gives way to the first two rows counted from edge 0 where those
end later. When a core reset falls into the return to idle, the last row counts
from the later of the edge that samples ``reg_req`` low and the first
``reg_clk`` edge after the core reset ends.

An SA init waits while the reset sweep runs. The sweep takes 256 write slots
(512 ``core_clk`` cycles) and ends at most 516 ``core_clk`` cycles (607 ns, or
122 ``reg_clk`` cycles, and 516 ns at 1 GHz) after the core reset ends, which
gives the third row.
Ordinary registers are served during the sweep, after its first 16 windows,
so software can poll SWEEP_DONE. The bounds after a reset are under Resets.

Register map
------------

All registers are held in the ``core_clk`` domain and are cleared by the core
reset. The register port's own reset clears none of them.

======= ========== ====== ============== ==============================================
offset  name       access reset value    content
======= ========== ====== ============== ==============================================
0x0000  ID         RO     0x52504C04     identification word, release 2.3
0x0004  CONTROL    RW     0x00000000     bit 0 ENABLE, other bits read 0
0x0008  STATUS     mixed  0x00000000     bit 0 SWEEP_DONE (RO), bit 1 RESULT_ERROR
                                         (W1C), bit 2 RESULT_CONFLICT (W1C)
0x000C  SA_INIT    WO     reads 0        wdata[8:0] is the SA to initialise
0x0010  DROP_LO    RO     0              drop counter bits 31:0, live
0x0014  DROP_HI    RO     0              drop counter bits 63:32, snapshot
0x0018  REPLAY_LO  RO     0              replay counter bits 31:0, live
0x001C  REPLAY_HI  RO     0              replay counter bits 63:32, snapshot
======= ========== ====== ============== ==============================================

Reads of any other address return 0, and writes to it are ignored. Writes to
read-only registers and bits are ignored. Unused bits read 0.

ID. Release 1.0 read 0x52504C01 and drove bit 12 of the commit descriptor to
0. A packet buffer that must work with both releases uses the dispatched bit
from ID 0x52504C02 on. Releases 1.1 to 2.1 read 0x52504C02 and could release a
packet with the bit at 1 before its dispatch after a lane fault. Release 2.2
reads 0x52504C03, from which on the bit at 1 always means that the dispatch came
before the release. Release 2.3 reads 0x52504C04, from which on no register
access is performed again after a core reset once its ``reg_ack`` has risen
(see Core reset alone). ID values compare as numbers, and later releases read
higher values.

ENABLE. ``pd_ready`` stays low until the reset sweep has ended and ENABLE is 1.
Software sets ENABLE after a core reset once every key that the lanes held
before the reset has been replaced, because the sweep has emptied every window
and old packets would otherwise be new again. Clearing ENABLE stops the intake
within two ``core_clk`` cycles of the write being performed. Packets already
accepted are still dispatched, committed and released.

STATUS. SWEEP_DONE is 0 from the core reset until the sweep has written every
window and top, then 1. RESULT_ERROR is set when a lane result is dropped
because its tag's packet is not waiting for a result or its echo fields do not
match that packet. RESULT_CONFLICT is set when two or more lanes return the same
tag in one cycle. RESULT_ERROR and RESULT_CONFLICT are set at the second
``core_clk`` edge after the edge that takes the lane result. Writing 1 to an
error bit clears it, and writing 0 leaves it.
When a clearing write and a new event fall in the same core cycle, the bit stays
set.

SA_INIT. A write starts the init of SA ``wdata[8:0]``, and the other bits are
ignored. The init empties the SA's window and sets its top to 0 in both window
copies. The write is acknowledged only after the init's write has been made.
Writing the same SA twice has the same result as writing it once.

Counters. DROP counts every release whose disposition is not PASS. REPLAY counts
the releases with REPLAY, DUPLICATE and LATE_REPLAY. A release is counted in the
``core_clk`` cycle in which its ``cd_*`` transfer completes. Both counters are
64 bits wide, wrap at 2^64 and are cleared only by the core reset. Reading a
counter's LO word returns its live low word and copies its high word into that
counter's snapshot in the same core cycle, so a LO read followed by a HI read
gives one consistent 64-bit value. A HI read without a LO read returns the
snapshot of the last LO read (0 after a core reset).

Resets
======

Both resets are active low and pass through a two-flop synchroniser in their
own domain, for assertion as well as release. The synchroniser's output resets
the domain's logic synchronously and forces low the domain's handshake outputs
(``pd_ready``, ``dsp_valid`` and ``cd_valid`` for the core, ``reg_ack`` for the
register port), so every port output changes only at a clock edge. In the shift
mode ``test_mode`` holds both synchroniser outputs released.

Minimum length
--------------

``core_rst_n`` must stay low for at least 4 ``core_clk`` cycles and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with both clocks running. Two
cycles carry the reset through the synchroniser, even when the first sample is
lost to metastability, and the rest give at least two edges of internal reset.
One edge clears every pipeline stage, flag, pointer and handshake state of the
domain, because all of them reset synchronously and every clock gate of a group
with reset state opens during reset. The resets may be applied alone or
together, in any order, from any start state.

Timing at the ports
-------------------

We call edge j the first edge of the domain's clock that samples its reset
input low.

* Transfers can still complete at edges j and j + 1. From edge j + 2 until the
  reset has ended no transfer completes on the domain's ports, because its
  handshake outputs are low from just after edge j + 1.
* The reset ends at the second edge that samples the reset input high. The
  domain's logic runs from that edge on.
* Lane results presented while the core is in reset are ignored and raise no
  flag.

Core reset alone
----------------

* Every packet in the engine is lost. Packets accepted on ``pd_*`` before the
  reset took effect, including one accepted at edge j + 1, are never released.
  A ``dsp_valid`` or ``cd_valid`` that was high is withdrawn without a
  transfer.
* CONTROL, STATUS, the counters and their snapshots are cleared. Tags start
  again from 0.
* After the reset the sweep writes every word of every window and top to zero,
  and SWEEP_DONE rises 512 to 516 ``core_clk`` cycles after the reset ends.
  ``pd_ready`` stays low until SWEEP_DONE and ENABLE are both 1.
* Lane results for tags issued before the reset find no waiting packet, or a
  packet whose echo does not match, and are dropped with RESULT_ERROR.
* The register port keeps running. An access whose ``reg_ack`` has risen is
  never performed again, so a write acknowledged before ``core_rst_n`` fell has
  no effect after the reset.
* An access that the core had not performed when its reset took effect is
  performed after the reset and then acknowledged, within the bound of Access
  bound (12 ``reg_clk`` cycles of the first ``reg_clk`` edge after the core
  reset ends, 131 for an SA_INIT write, which waits for the sweep).
* An access that the core had performed, but whose ``reg_ack`` had not yet
  risen when the reset took effect, is either acknowledged without being
  performed again, so that the reset has cleared a write's effect, or
  performed once more after the reset and then acknowledged. Which of the two
  happens is free. A read returns the value that the core read when it
  performed it.
* A new access that arrives during the core reset is accepted and waits for the
  core, as above.

Register reset alone
--------------------

* ``reg_ack`` is low during the reset, and the port accepts no request. At
  edge j ``reg_ack`` can still rise, also after a requester in reset has
  lowered ``reg_req``.
* The core is not affected. Its registers, counters, windows and traffic carry
  on.
* An access whose request had been passed to the core (one edge after its
  capture) is completed by the core exactly once, with the address, data and
  write flag captured before the reset, and is not acknowledged. An access that
  had not been passed to the core is not performed. A request captured at edge
  j + 1 is not passed to the core.
* A requester that is not reset with the port lowers ``reg_req`` during the
  reset once it has seen ``reg_ack``. A request that is high when the reset
  ends is taken as a new access.
* The port accepts its first request after the reset once the core has
  finished any access from before it. This adds at most 2 ``reg_clk`` cycles to
  the access bound, or, when an SA init from before the reset is still running,
  the rest of that init (at most 131 ``reg_clk`` cycles from its capture).

Both resets together
--------------------

Both domains are cleared as above. If ``reg_rst_n`` falls before the core
reset ends, no access whose ``reg_ack`` had not risen is in effect after both
resets. It was either not performed, or performed before the core reset took
effect and cleared by it, because the register reset lowers the port's request
level before the core takes requests again. A register reset that begins
later meets the port as a register reset alone, after the core reset.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one SA, tag,
register or port. The bench takes any outcome marked as free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two packets of one SA in flight
     - Both are released in arrival order. The later one is tested at commit
       against the window that includes the earlier one's update.
   * - Same SA at pre-check and at commit (stale window)
     - A packet W whose acceptance on ``pd_*`` comes after the ``cd_*``
       transfer of an earlier packet Y of the same SA is judged at pre-check
       against a window that includes Y. A descriptor accepted at the edge of
       Y's release transfer counts as accepted after it. If W is accepted
       after Y but before Y's release, W may be rejected at pre-check
       (REPLAY, or DUPLICATE if it carries Y's sequence number) or may pass
       pre-check on the older window and be released as LATE_REPLAY (ICV
       pass) or ICV_FAIL. Which of the two happens is free. It is never PASS
       if Y made it a replay.
   * - Copy of a pending packet
     - A second descriptor with the SA and 32-bit sequence number of a packet
       that passed pre-check and is not yet released is DUPLICATE. This holds
       whether or not the first packet's lane result has come back, and for
       copies accepted in consecutive descriptor slots.
   * - SA init against packets of that SA
     - In acceptance order, the packets of the SA fall into three consecutive
       runs: packets handled against the old window, packets released as
       SA_INIT, and packets handled against the new window (top 0, empty).
       Every packet whose release completed before the SA_INIT write's
       ``reg_req`` was sampled is in the first run. Every packet accepted
       before that edge and released after ``reg_ack`` rose is in the first or
       second run. Every packet accepted after ``reg_ack`` rose is in the third
       run. Where a boundary falls between those limits is free. Packets of
       other SAs are not affected.
   * - SA init against its own write
     - The acknowledge comes after both window copies hold the new state. A
       packet accepted after ``reg_ack`` rises sees top 0 and an empty window
       at pre-check.
   * - Two SA inits
     - They are performed in the order of their register writes. The port
       takes one access at a time.
   * - Lane result for a waiting packet
     - The packet completes with the result's verdict. ICV fail gives
       ICV_FAIL.
   * - Result whose tag's packet is not waiting
     - Dropped, RESULT_ERROR set. This covers a second result for a tag, a
       result for a rejected packet, and a result for a tag issued before a
       core reset, as long as the tag has not been given to a new packet
       whose SA and sequence bits 30:0 equal the echo. Such a stale result is
       taken as the new packet's own, because the tag carries no generation
       bit. The lanes must therefore return exactly one result for each
       dispatch, and a result for a tag issued before a core reset must
       arrive before that tag is given out again.
   * - Result whose echo does not match
     - Dropped, RESULT_ERROR set. The packet keeps waiting for its own result.
   * - Same tag on two or more lanes in one cycle
     - RESULT_CONFLICT set. If the tag's packet is waiting, it completes and
       is released as RESULT_CONFLICT, whatever the verdicts and echoes.
       Otherwise the results are dropped and RESULT_ERROR is set as well.
       A packet whose dispatch word still waits behind a low ``dsp_ready``
       counts as waiting. Only a lane fault can return its tag, because the
       tag has not been sent. Such a result completes the packet, as
       RESULT_CONFLICT for two or more lanes or with the verdict of a single
       result whose echoes match, but the packet is released only after its
       word has been transferred on ``dsp_*``, with the dispatched bit at 1.
       The packets behind it wait with it. Releases before 2.2 released it
       first and dispatched it after the release.
   * - Result for a packet flushed by an SA init
     - If the packet was dispatched, its result is taken as usual and the
       packet is released as SA_INIT with the dispatched bit at 1. It is not
       released before its result has come back.
   * - SA init against a dispatch word held by ``dsp_ready``
     - A packet of the SA that passed pre-check and whose dispatch word waits
       behind a low ``dsp_ready`` is not taken back. It is dispatched once
       ``dsp_ready`` rises, in order, even after ``reg_ack`` rose, and is
       released as SA_INIT with the dispatched bit at 1 after its result.
   * - SA init against a packet held until its dispatch
     - A packet that a lane fault has completed while its word waits behind
       a low ``dsp_ready`` does not delay an SA init of its SA, which is
       acknowledged within its bound. The packet is released as SA_INIT with
       the dispatched bit at 1 once its word has been dispatched, which can
       be after ``reg_ack`` rose.
   * - Counter read against an increment
     - A read performed in the same core cycle as an increment returns the
       value before it. Seen from the port, a read returns a count at least
       equal to the releases counted before the edge that sampled
       ``reg_req``, and at most equal to those counted before ``reg_ack``
       rose.
   * - Error event against a write-1-to-clear
     - In the same core cycle the bit stays set. Otherwise the order decides.
   * - ENABLE write against the sweep
     - ENABLE may be written at any time. ``pd_ready`` rises only when both
       conditions hold.
   * - Register access against either reset
     - As given under Resets.
   * - Back-pressure on ``dsp_ready``
     - Dispatch stops with ``dsp_valid`` and ``dsp_data`` held. While
       ``dsp_ready`` stays low the pre-check takes at most three descriptors
       that pass, and rejects only while at most one word is queued.
       ``pd_ready`` then falls. Nothing is lost or reordered. Lane results
       and commits go on, except that the packet at the head of the reorder
       buffer does not start its commit while its own dispatch word waits.
       Without a lane fault that packet has no result yet and could not
       start anyway.
   * - Back-pressure on ``cd_ready``
     - Releases stop with ``cd_valid`` and ``cd_data`` held. Commits stop
       starting once the release queue is full, the tags fill up, and
       ``pd_ready`` falls when all 128 are in use. Lane results are still
       taken.
   * - Tags all in use
     - ``pd_ready`` stays low until a release frees a tag.
