========================
rpl_engine specification
========================

``rpl_engine`` is the inbound IPsec ESP anti-replay and commit engine of one
200 Gb/s port. It holds a 512-bit anti-replay window for each of 512 SAs. Each
packet's header descriptor is checked against its SA's window and against the
packets still in flight, the packets that may be new are sent to eight AES-GCM
lanes, and every packet is released in arrival order once its ICV verdict is
back. The window is written only when a packet commits.

The block runs at 850 MHz on ASAP7 with the metal stack cut to M7. It is laid
out flat as one level with 22 SRAM macros and about 50,000 standard cells
(estimate). The ports, field layouts, registers and every rule that can be seen
at the ports are given in the *rpl_engine interface* document. This document
describes how the engine meets them.

Units
=====

=================== ================================================================
unit                function
=================== ================================================================
rpl_precheck        takes parser descriptors, infers the ESN high half, tests the
                    window and the pending packets, allocates the ROB entry,
                    dispatches or marks the packet for drop
rpl_rob             128-entry reorder buffer, tags, state and pending flags in flops,
                    descriptors in two 128x64 macros, pending compare
rpl_result_ingress  eight 48-bit lane result registers beside the ROB, checked
                    against each other and against their entries
rpl_commit          head of the ROB, re-test against the newest window, slide and
                    set, write both copies, release, counters
rpl_window_shift    the 512-bit window shift, split over C2 and C3
rpl_window_store    both window and top copies (20 macros), bank select, read and
                    write slots, reset sweep
rpl_reg_port        reg_clk port, its crossing into core_clk, registers, counters
wrappers            rpl_sram_256x128, rpl_sram_256x64, rpl_sram_128x64,
                    rpl_clock_gate, rpl_sync, rpl_reset_sync
=================== ================================================================

The top-level instances are ``u_precheck``, ``u_rob``, ``u_ingress``,
``u_commit``, ``u_store``, ``u_reg_port``, ``u_core_rst_sync`` and
``u_reg_rst_sync``. The floorplan finds the macros by these names (see
Memories).

Anti-replay function
====================

Window image
------------

Each SA has a 64-bit top T, the highest ESN that has committed, and a 512-bit
image of the window below it. Bit 0 stands for T itself and bit i for T - i.
A fresh SA, and an SA after an init or after the reset sweep, has T = 0 and an
empty image. Because bit 0 of a fresh SA is clear, a packet with ESN 0 passes
once on such an SA. A legitimate sender never uses sequence number 0, and the
ICV still has to pass, so we accept this.

Sliding the window to a new top T + d moves bit i to bit i + d, drops
everything that moves past bit 511, and sets bit 0. An advance of 512 or more
leaves only bit 0.

ESN inference
-------------

The high half of the ESN is not in the packet, so the pre-check infers it from
the SA's top as RFC 4303 does in appendix A2.1, with a window of W = 512. The
exact rule, including the cases that give REPLAY when the high half would leave
its 32-bit range, is stated in the interface document (section Anti-replay
rules). In the hardware this is one 32-bit comparison of seq against
Tl - 511 (taken modulo 2^32), one test of Tl against 511, and an increment and
a decrement of Th, all in P2. The underflow case (Th = 0 with Tl below 511 and
seq in the upper part of the range) is the one that matters in practice,
because it is what a fresh SA sees for sequence numbers near 2^32. The overflow
case (Th = 2^32 - 1) cannot occur before the SA has carried 2^64 packets, and
we treat it the same way for symmetry.

The inferred high half travels with the packet. The lanes need it for the ICV,
and the commit tests the same ESN. The commit never infers again.

The inference never gives an ESN more than 511 below the top it was made from.
A packet can therefore be "too old" only at commit, when an earlier commit has
moved the top since its pre-check read.

Memories
========

All macros are single-port, with one read or one write per cycle. Their signal
pins are on the left edge on M4.

====================== ======================= ============================================
store                  macros                  organisation
====================== ======================= ============================================
pre-check window copy  8 x fakeram_256x128     bank b = SA[8], slice s holds image bits
                                               128s + 127 to 128s, word = SA[7:0]
commit window copy     8 x fakeram_256x128     as above
pre-check top copy     2 x fakeram_256x64      bank b = SA[8], word = SA[7:0]
commit top copy        2 x fakeram_256x64      as above
ROB descriptors        2 x fakeram7_128x64     low and high halves of the entry,
                                               word = ROB index
====================== ======================= ============================================

In ``u_store`` the generate block ``g_bank[b]`` holds ``g_slice[s]`` (s from 0
to 3) with the window wrappers ``u_pre_win`` and ``u_cmt_win``, and the top
wrappers ``u_pre_top`` and ``u_cmt_top``. In ``u_rob`` the descriptor wrappers
are ``u_desc_lo`` and ``u_desc_hi``. Every wrapper names its macro
``u_macro``, and no kit name appears in the RTL above the wrappers. The kit
ships no simulation model for fakeram7_128x64, so we write our own, outside the
synthesis file list.

A window read reads one bank of one copy, that is its four slice macros and its
top macro, and leaves the other bank idle. A commit writes the same bank in
both copies, ten macros in one write slot.

The ROB descriptor entry holds what the ROB flops do not, which is the 87-bit
handle in bits 86 to 0 and the inferred ESN high half in bits 118 to 87. Bits 127 to 119
are written as zero.

Slot schedule
-------------

A free-running phase flop splits the cycles into read slots (phase 0) and write
slots (phase 1). Every macro is read only at the edge that ends a read slot and
written only at the edge that ends a write slot. The pre-check reads its copy
in P1, the commit reads its copy and the ROB descriptor in C0, the pre-check
writes the ROB descriptor in P4, and the commit writes both window copies in
Cw. All of these fall in slots of the right kind by construction, so no two
requests ever meet on a macro port. The price is one descriptor in and one
commit every two cycles, which is what the throughput target asks for (425
Mpps against 298 Mpps for minimum frames at 200 Gb/s).

The phase flop is cleared by the core reset, so the slots have a fixed relation
to the end of reset.

Reset sweep
-----------

After a core reset the store writes zero to every word of all 20 window and top
macros. In each write slot it writes one word address in all 20 macros at once,
from 0 to 255, so the sweep takes 256 write slots (512 cycles). SWEEP_DONE is
set when the last write has been made. No pre-check read and no commit runs
during the sweep, and an SA init waits for it.

Pre-check
=========

A descriptor is accepted into the input register (P0) and enters P1 at the next
read slot. P1 to P4 then take one cycle each and never stall.

======= ====== =========================================================================
stage   slot   work
======= ====== =========================================================================
P0      any    input register, waits for a read slot
P1      read   address the pre-check copy with the SA's bank, compare (SA, seq) with the
               pending packets, allocate the ROB entry at the tail
P2      write  read data back about 0.24 ns after the edge, bank select, ESN inference,
               offset = top - ESN
P3      read   select the window bit at the offset, verdict, set the pending flag on a
               pass, load the dispatch buffer
P4      write  dispatch register on ``dsp_*``, ROB descriptor write
======= ====== =========================================================================

A descriptor that waits no cycle in P0 is dispatched at the fifth edge after
its acceptance, and one that waits a cycle at the sixth. This gives the bound
of six cycles in the interface document.

Pending compare
---------------

A packet is pending from its pass in P3 until its commit's write slot Cw. Its
ROB entry holds a pending flag for that time. The compare in P1 looks at the
full SA and the full 32-bit sequence number of every entry whose pending flag
is set, and at the descriptors in P2 and P3 ahead of it, since the one in P3
sets its flag only at the end of that cycle. A match gives DUPLICATE unless the
window test gives REPLAY, which takes precedence.

We compare all 32 bits rather than a 9-bit window offset, because two packets
of one SA in flight can lie 512 or more apart (one of them ahead of the
window), and a short compare would alias them.

The flag is cleared only by the packet's own commit, in its Cw, or by an SA
init that flushes the packet. It is not cleared by the lane result, so a copy
of a packet whose ICV pass has come back but which has not yet committed is
still caught (review finding R2).

A pre-check read made before a commit's Cw returns the window without that
commit, but the committing packet's flag is still set during that read, so a
copy of it cannot pass. A read in the read slot after Cw sees the new window.
This is the stale window case of the interface document. A packet that passed
on the stale window is tested again at commit and released as LATE_REPLAY if
the newer window rejects it.

Dispatch buffer and issue
-------------------------

P1 to P4 never stall, because P2 must take the macro data in the cycle it
appears and P4 must write the ROB descriptor in its write slot. Back-pressure
is absorbed instead by a two-entry dispatch buffer (the P4 register and one
behind it). A descriptor enters P1 only when the buffer can take every
descriptor in P1 to P3 plus the new one, counted as if all of them pass, and
only when the ROB has a free entry. At full rate with ``dsp_ready`` high the
buffer is empty at every issue, so the credit never stops the flow.

Rejects
-------

A reject (REPLAY or DUPLICATE) still takes an ROB entry, so that it is released
in order, but it sets no pending flag, gets no dispatch, and is complete as
soon as its descriptor is written in P4.

Reorder buffer
==============

The ROB is a circular buffer of 128 entries. Each entry has, in flops, the SA,
the 32-bit sequence number, a state, the pending flag and a flushed flag. Its
descriptor is in the two 128x64 macros.

============== =======================================================================
state          meaning
============== =======================================================================
free           not allocated
allocated      in P1 to P3
waiting        passed P3, waiting for its lane result
pass, fail     result received
conflict       two or more lanes returned its tag in one cycle
reject         REPLAY or DUPLICATE at pre-check, with the code kept
============== =======================================================================

Three pointers run round the buffer:

* the tail, where P1 allocates,
* the commit-start pointer (the head), which advances when an entry enters C0,
* the free pointer, which advances when an entry's Cw has cleared its pending
  flag.

The buffer is full when the tail would reach the free pointer. The head alone
would free an entry at C0, and a new packet could then take the entry and
overwrite its tag while the old packet's flag is still needed until Cw (second
review case 5). Every entry, reject included, passes through C0 to Cw in order,
so the free pointer follows the head by at most B + 1 entries.

Tags are the entry indexes. They are given out in order from the tail, which
starts at 0 after a core reset.

Result ingress
==============

The eight lane results are captured together at every edge into registers
beside the ROB. In the next cycle each result is checked and written into its
entry.

* The eight tags are compared pairwise (28 compares). Where two or more are
  equal, RESULT_CONFLICT is set. If the entry is waiting, it becomes conflict.
  Otherwise the results are dropped and RESULT_ERROR is set as well.
* A single result for an entry that is not waiting, or whose SA echo or
  sequence echo (bits 30 to 0) differs from the entry, is dropped and
  RESULT_ERROR is set. The entry keeps waiting for its own result.
* Otherwise the entry becomes pass or fail.

The echo check also rejects results for tags that were issued before a core
reset, unless the new packet under that tag has the same SA and the same low 31
sequence bits. That case would need the same packet to be resent after the
reset, and its result then belongs to it.

Commit
======

In each read slot the commit can start one of the following, in this order of
priority:

1. a waiting SA init (see SA init),
2. the head entry, if it is complete (not allocated and not waiting), the
   release queue has room for it, and the bypass admission rule allows it.

================= ======== ========================================================================
stage             slot     work
================= ======== ========================================================================
C0                read     read the commit copy (SA's bank) and the head's ROB descriptor
C1                write    gather registers, 512 + 64 + 128 bits
C2                read     newest window (gathered, or the newest valid bypass entry of the same
                           SA), delta = ESN - top, re-test, first half of the shift, clear flag
C3                write    second half of the shift, clear, set the bit, new top, result into the
                           bypass entry
C4 to C(2B)                carry the write data towards both macro rows
Cw = C(2B+1)      write    write both copies, clear the pending flag, advance the free pointer,
                           count, put the release into the release queue
================= ======== ========================================================================

For B of 1, Cw is C5, as for B of 2. The 128-bit descriptor rides the stages
from C1 to Cw, because the descriptor macros cannot be read again later. Every
later read slot belongs to another commit's C0.

The commit decision for the head entry:

============================== =================================== ==================
entry                          action                              disposition
============================== =================================== ==================
reject                         no window access                    REPLAY, DUPLICATE
flushed by an SA init          no window access                    SA_INIT
conflict                       no window access                    RESULT_CONFLICT
fail                           no window access                    ICV_FAIL
pass, still new at C2          slide or set, write both copies     PASS
pass, now set or too old       no window write                     LATE_REPLAY
============================== =================================== ==================

In every case the pending flag is cleared in Cw.

Re-test and shift
-----------------

C2 forms delta = ESN - T in 64 bits. Both lie within about 2^33 of each other,
so the sign of the 64-bit difference is exact.

* Delta of zero or less is an in-window packet. The offset -delta must be 511
  or less and its bit clear. C3 then sets that bit and the top is unchanged.
* Delta from 1 to 511 slides the window. C2 shifts by delta bits 8 to 5 (steps
  of 32) and C3 by bits 4 to 0, then sets bit 0. The top becomes the ESN.
* Delta of 512 or more clears the image. C2 forms the clear flag from
  delta[63:9] beside the first half of the shift, and C3 applies it before
  setting bit 0.

The saturation matters (review finding R3). A shift by delta modulo 512 would
turn an advance of exactly 512 into no shift at all, and every bit would then
name an ESN 512 above the one it was set for.

Bypass entries
--------------

A commit's window write lands at the end of its Cw, but the next commits of
the same SA read the commit copy in their C0 before that. The bypass entries
hold the results of recent commits until their writes can be read back.
``BYPASS_ENTRIES`` (B) sets both the number of entries and the write-back
depth, with Cw = C(2B+1).

* Every commit takes the next entry in turn when it starts. At the end of its
  C3 a commit that writes (PASS or SA init) loads the entry with its SA, new
  top and new image and marks it valid. Any other commit leaves the entry
  invalid.
* An entry loaded by the commit that started in read slot s is valid in cycles
  s + 4 to s + Cw + 1, that is through the C2 of the last commit whose C0 read
  comes before the write. The commit that starts in the read slot after Cw
  reads the written data from the macros.
* C2 takes the most recently loaded valid entry of its SA. If none is valid it
  takes the gathered window.
* Admission is judged for C3. A commit may start in read slot s only if the
  entry it takes is no longer valid at cycle s + 4.

With one start every two cycles, an entry's previous holder started at s - 2B
and is valid through s + 2, so for B of 2 or more admission never
refuses a start, back-to-back commits on one SA included, and exactly B entries
are live at full rate (review findings R1 and R8). For B of 1 the previous
holder started at s - 2 and is valid through s + 4, so admission refuses every
second read slot and commits start at most every fourth cycle, whatever the
SAs. B of 1 therefore does not meet the throughput target.

The worked case of review finding R1 uses B = 2. X (SA 7, ESN 1000) starts at
cycle t, Y (SA 9) at t + 2 and Z (SA 7, ESN 1001) at t + 4.

====== ========== ========== ========== =============================================
cycle  X          Y          Z          bypass entries
====== ========== ========== ========== =============================================
t      C0
t+1    C1
t+2    C2         C0
t+3    C3         C1
t+4    C4         C2         C0 (read)  entry 0 = X (valid t+4 to t+6)
t+5    C5 = Cw    C3         C1         X's write lands at the end of the cycle
t+6               C4         C2         entry 1 = Y (SA 9). Z takes entry 0 (X)
t+7               Cw         C3
t+8                          C4         entry 0 = Z (X has expired)
t+9                          Cw
====== ========== ========== ========== =============================================

Z's C0 read at the end of t + 4 misses X's write, so Z needs X's entry in its
C2 at t + 6. With the entry freed one cycle early, Z would slide the window
without bit 1000, write that back, and a later replay of 1000 would pass. The
commit that starts at t + 6 reads after X's write and needs no entry.

The loop from one commit's C3 result to the next commit's C2 input, through the
bypass select, the delta, the re-test and the shift, closes in two cycles. It
is the block's critical loop. It is not pipelined further, and no multicycle
path is used anywhere on ``core_clk``.

Release queue
-------------

Releases go from Cw into a release queue that drives ``cd_*``. The queue has
B + 2 entries. A commit starts only if the queue entries in use plus the
commits in C0 to Cw leave room for it, so a release never waits inside the
pipeline. At full rate with ``cd_ready`` high at most B + 1 commits are in
flight and the queue holds at most one, so this never stops the flow.

Counters
--------

DROP and REPLAY are counted when a release leaves the queue on ``cd_*``, so
that what software reads matches what the packet buffer has seen. Each is a
64-bit register with an incrementer. A LO read and the snapshot of the high
word happen in the same core cycle, and an increment in that cycle is seen by
the next read.

SA init
=======

An SA init is a pseudo-commit. When its register write is performed in the
core it waits for the next read slot not already given to a packet commit, so
it waits at most one commit slot. It then enters C0 with priority over the
next packet commit, produces a zero image and top 0 in C2 and C3, loads them
into its bypass entry, and writes both copies in its Cw. Later commits of the
SA take the zero image from the bypass entry until the write can be read back,
and the window is still written only at commit (review finding R4). The
register write is acknowledged after Cw. An init waits while the reset sweep
runs.

At the init's C0 the engine marks as flushed every packet of the SA that is in
P0 to P4 or in the ROB without having started its commit, and from then until
its Cw it also marks every packet of the SA whose P1 read falls in that time.
Flushed packets are released as SA_INIT without window access. The second
marking covers packets that read the old top in P1 during the init (second
review case 1). The marking of P0 covers a packet that is held in P0 past the
init's Cw by back-pressure. Without it that packet would read top 0, infer high
half 0, and, if the old SA's high half was also 0 and the old key is still in
the lanes, commit an ESN far ahead of the new SA's first packets.

A flushed packet's pending flag is cleared when it is marked, and flushed
packets never count in the pending compare, so the new SA's first packets are
not taken for copies of old ones. A packet flushed before the end of its P3 is
not dispatched. One flushed later has been, or will be, dispatched, stays
waiting for its lane result, and is released only after the result has come
back, so that no result can arrive for a tag that has been given out again.

Register port
=============

The register port works on ``reg_clk``. The registers themselves, the counters
and the access logic are on ``core_clk`` and are cleared by the core reset.

Crossing
--------

* When the port is idle and samples ``reg_req`` high, it captures
  ``reg_addr``, ``reg_wdata`` and ``reg_write`` into ``reg_clk`` registers that
  have no reset, and one ``reg_clk`` cycle later raises its request level.
* The core synchronises the request level (``rpl_sync``), takes the request on
  its rising edge, reads the captured address and data, performs the access,
  loads its read data register, and raises its acknowledge level. It also keeps
  a busy level high from taking the request until its acknowledge has fallen
  again.
* The port synchronises the acknowledge, loads ``reg_rdata`` from the core's
  read data register as the synchronised acknowledge rises, and raises
  ``reg_ack``.
* When ``reg_req`` falls, the port lowers its request level. The core then
  lowers its acknowledge and busy levels, and the port lowers ``reg_ack`` once
  the synchronised acknowledge is low.
* The port accepts a new request only when the synchronised busy level is low.

The address and data registers have no reset so that a register reset cannot
change them while the core is still using them (second review case 4). The
busy level lets the port know, after its own reset has cleared its state,
whether the core is still working on an access from before the reset. Its
synchroniser resets to busy, so the port waits until it has seen the core's
real state. A request level that was raised before a register reset stays high
for at least one ``reg_clk`` cycle (5 ns), which is longer than the four
``core_clk`` cycles that the core needs to take it, so the core never sees half
a request.

Every crossing carries either a level through a two-flop synchroniser or data
that is held for at least one period of the receiving clock before the
synchronised level that qualifies it changes. The data paths are bounded with
``set_max_delay -ignore_clock_latency`` of 1.176 ns, one ``core_clk`` period,
in both directions, and their hold checks are removed. The handshake allows at
least 5 ns for them to settle.

The access bounds are derived in the interface document (section Register
port).

Clocks, resets and modes
========================

Clocks
------

=========== =========== ================================ =========================
clock       period      source                           modes
=========== =========== ================================ =========================
core_clk    1.176 ns    port ``core_clk``                func
reg_clk     5.0 ns      port ``reg_clk``, asynchronous   func
shift       10 ns       both clock ports                 shift
=========== =========== ================================ =========================

The uncertainty is 35 ps for setup and 8 ps for hold on every clock in every
mode. OCV is 5% on cells and nets, and 10% on the macros, which have a typical
view only.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each goes through an
``rpl_reset_sync`` of two plain flops without an asynchronous clear, so the
reset is asserted as well as released on a clock edge of its domain. The output
of the second flop, forced to the released state by ``test_mode``, is the
domain's reset. It resets the domain's control logic synchronously and gates
the handshake outputs (``pd_ready``, ``dsp_valid`` and ``cd_valid`` in the
core, ``reg_ack`` in the register port), so no port completes a transfer while
the logic behind it is in reset.

We assert synchronously for two reasons:

* An asynchronous assertion would drop ``cd_valid``, ``dsp_valid``,
  ``pd_ready`` or ``reg_ack`` at any moment, inside the setup window of a
  neighbour that is not in reset. Its pointers could then disagree, and static
  timing cannot cover an event with no fixed phase (second review case 3).
* ASAP7 has no scan flop with an asynchronous reset, so every reset inside the
  domain is synchronous anyway.

The reset synchroniser flops are named by their instances (``u_core_rst_sync``
and ``u_reg_rst_sync``) and stay out of the scan chains. Datapath registers have
no reset. A clock gate of a group that holds reset state has the reset in its
enable, so that the group sees the reset edge.

The minimum lengths, their derivation, and what a reset of one domain does to
the other are in the interface document (section Resets). In short, a core
reset alone loses every packet in flight, clears the registers and counters,
runs the sweep and keeps ``pd_ready`` low until software sets ENABLE again. A
register reset alone leaves the core untouched.

ENABLE exists because the sweep empties every window. If ``pd_ready`` rose by
itself after a core reset, a recorded packet of a live SA would infer high
half 0 against top 0, pass its ICV with the key still in the lanes, and commit
as new (second review case 2). Software sets ENABLE only after it has replaced
the keys.

Modes
-----

======= ========= =========== ==================================================
mode    scan_en   test_mode   clocks
======= ========= =========== ==================================================
func    0         0           core_clk 1.176 ns, reg_clk 5.0 ns
shift   1         1           10 ns on both clock ports
======= ========= =========== ==================================================

Both pins are set by case analysis in each mode's constraints. In ``shift`` the
reset synchronisers are held released and every clock gate is open, so the
chains shift on every edge.

Scan and clock gating
---------------------

The block is fully scanned, with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chain 15 holds the ``reg_clk`` flops (about 100) and is
clocked by ``reg_clk``. Chains 0 to 14 share the ``core_clk`` flops, about 830
each (estimate), which sets the shift length. The scan ports stand in the RTL
with ``scan_out`` tied low. The flow swaps the flops for scan flops after the
floorplan and stitches the chains by location after the first global
placement. No chain ends on the first flop of a synchroniser. The macros are
not in the chains.

Clock gates are ``rpl_clock_gate`` wrappers around ICGx1_ASAP7_75t_L, one for
each register group with an enable, that is each ROB entry, each bypass entry,
each pipeline data register and each register of the register port. ``scan_en``
drives their test enable.

Floorplan
=========

Sizes
-----

================================ ======================================================
item                             figure
================================ ======================================================
macro area                       16 x 1,404 + 4 x 702 + 2 x 361 = 26,000 um2
cell area (estimate)             8,400 um2, of which 4,600 um2 for 12,500 scan flops at
                                 0.36 um2 and 3,800 um2 for about 38,000 other cells
core area                        (26,000 + 8,400) / 0.56 = 61,400 um2
core outline at 1.25:1           277 um wide, 222 um tall
macro rows                       two rows of 84 um, leaving a band of 54 um
pair width                       2 x 16.72 + 8 um channel = 41.4 um
row length                       5 pairs and 4 gaps of 2 um = 215 um, ending at the east
                                 core edge, which leaves 62 um at the west end
die                              core plus 1.08 um on each side (four rows)
================================ ======================================================

The outline is recomputed from the first synthesis and frozen with the RTL. The
synthesised cell area, the core and die width, height and area, and the
resulting utilisation are recorded here at that point.

Placement
---------

* The north row, flush with the north edge, holds the pre-check copy. The
  south row, flush with the south edge, holds the commit copy. Both run west to
  east as the top pair, then slices 0, 1, 2 and 3, and end at the east edge of
  the core.
* Each pair is two banks facing a shared channel of 8 um. The west macro is
  mirrored so that both sets of pins face the channel. The two banks share
  write data, and their read data meet in a bank mux in the channel.
* The read pins lie in the bottom 37 um of each 84 um macro, so the north row
  uses MY and R0 and the south row R180 and MX. This puts the read pins of both
  rows next to the band (review finding R9).
* The band between the rows holds the ROB tags and pending compare in its west
  half, next to the pre-check, and the commit datapath at its centre, between
  slices 1 and 2. Each half of each 512-bit bus then runs about half a row
  (about 65 um to the slice 0 and slice 3 channels, 108 um to the top pair).
  The ROB descriptor macros are stacked at the band's east end beside the
  ``cd_*`` pins, with their read pins meeting at the band's middle.
* The west end, about 62 um wide and free of macros, holds the pre-check control,
  with ``pd_*`` on the west edge and ``dsp_*`` on the north edge above it. The
  register port sits in the south-west corner below its pins.
* The lane pins spread along the north edge and cross the north row on M5 and
  M7 into the band.
* The pre-check's window capture and 128-to-1 bit select sit in the north
  row's channels, one per slice, so only the 9-bit offset and four result bits
  cross the band.

Every macro input needs a hold delay cell, because the macros ask for 50 ps of
hold at every corner on a typical-only view and a scan flop's clock to output
at FF is shorter than that before skew (review finding R7). There are about
1,400 macro input nets (576 write and top bits per copy, the addresses and
enables, and 139 for the ROB descriptors), and each gets one delay cell in the
channel beside its pins. The channels (eight of 8 x 84 um and two of
8 x 42 um, about 6,000 um2 before the 1 um macro halos) have ample room for
these and for the bank muxes and bit selects.

The channel rows are about 6 um long inside the halos, and the stock tap step
skips rows shorter than 14 um beside a macro. Cells there must still lie within 30 um of a tap, so the
floorplan script places taps in the channel rows itself.

Pins use the layers that run across their edge. ``pd_*`` is on M4 at the west
edge, ``cd_*`` on M6 at the east edge (over the ROB macros), and ``dsp_*`` and
the south pins on M5. The lane pins alternate between M5 and M7, because they
cross the north row. Every pin keeps clear of the power straps on its layer.

Power grid
----------

Nothing is drawn above M7. M1 and M2 carry the rails along the rows. M5 straps
run vertically over the cells and over the macros, whose supply pins are M4
bars across their whole width, so the M5 straps reach them directly. M6 straps
run horizontally and M7 straps vertically, and the chip grid feeds VDD and VSS
on the M7 straps.

======= ============= ================ ==================== ==================
layer   strap width   pitch per net    tracks per strap     share of tracks
======= ============= ================ ==================== ==================
M5      0.12 um       5.4 um           not limited          not limited
M6      0.288 um      10.8 um          7 of 168.75          8.3%
M7      0.544 um      13.5 um          11 of 210.9          10.4%
======= ============= ================ ==================== ==================

A strap takes every track on which a minimum-width wire would come closer to it
than the layer's spacing to a wide wire. On M6 and M7 (pitch 64 nm) that is 7
tracks for a 0.288 um strap and 11 for a 0.544 um strap. Each layer carries a
VDD and a VSS strap in every pitch, so the shares are 2 x 7 / 168.75 and
2 x 11 / 210.9. Both stay well inside the limit of 25%, which leaves the rest
for the 512-bit buses. The flow measures the share on the placed grid and stops
above the limit.

The chip grid feeds every second M7 strap of each net, at points 27 um apart
along the strap, so the feed points of a net form a 27 um square lattice
inside the limit of 30 um. That is about 10 fed straps and 80 feed points per
net on the 277 x 222 um core.

IR budget
---------

The limit is 3% per rail, 21 mV of the typical 0.7 V supply. The current is
estimated from 57 mW in the macros (16 x 3 + 4 x 1.5 + 2 x 1.5 mW, every macro
accessed each cycle) and about 30 mW in the cells (estimate), 87 mW or about
125 mA per rail. The macro rows have the densest load, 3 mW over 1,404 um2, or
3.1 uA/um2, and we use that density for the whole core. Resistances are the
platform's per-layer figures (0.40 ohm per square on M6 and M7, 0.46 on M5).

================================================ ============ =========================
path                                             drop (mV)    basis
================================================ ============ =========================
M7 fed strap between feed points                 5.6          strip 27 um wide, 84 uA/um,
                                                              0.74 ohm/um, 27 um span
M6 strap from an unfed M7 strap to a fed one     4.0          34 uA/um, 1.32 ohm/um,
                                                              27 um between fed straps
M5 strap between M6 straps                       0.9          17 uA/um, 3.9 ohm/um,
                                                              10.8 um
vias from M7 down to the rails and macro pins    0.6          kit via resistances
M1 and M2 rails                                  0.1          5.4 um between M5 straps
total (estimate)                                 11.2         of 21
================================================ ============ =========================

The terms are added as if their worst points coincided, which they do not, so
the estimate is on the safe side. The figure measured on the routed layout with
the workload's activity replaces this table.

Timing budgets
--------------

Figures for SS at 0.63 V and 100 C, with LVT scan flops (SDFHx1) and 5% OCV.

================================= ============================================================
item                              figure
================================= ============================================================
period less setup uncertainty     1,176 - 35 = 1,141 ps
flop to flop stage                1,141 - 84 (clock to output) - 30 (setup), over 1.05,
                                  about 980 ps of logic and wire
stage from a macro                0.218 ns clock to output, 0.240 ns with the 10% derate,
                                  leaves about 830 ps
stage into a macro                0.05 ns setup (55 ps derated) and 70 ps of hold delay cell,
                                  leaves about 880 ps
P2 (from the macro)               bank mux, 32-bit compare, high-half select, 64-bit
                                  subtract for the offset
C2 (flop to flop)                 bypass select, 64-bit delta, 512-to-1 test, shift by
                                  delta[8:5]
C3 (flop to flop)                 shift by delta[4:0], clear, set bit, result select
``pd_*``                          610 ps inside for inputs, 560 ps for ``pd_ready``
``dsp_*``                         500 ps inside for outputs
``lrN_*``                         500 ps inside, of which about 60 ps of wire across the
                                  north row (estimate)
``cd_*``                          560 ps inside for outputs
flops (estimate)                  about 12,500, with 5,800 in ROB tags and flags, 590 per
                                  bypass entry and 2,800 in the commit stages
cells (estimate)                  about 46,000 at B of 2 before hold repair, about 1,800 more
                                  for each further entry with its write-back stage, and about
                                  1,400 hold cells at the macro inputs
SLVT                              at most 28% of cells, LVT elsewhere
================================= ============================================================

The worst-case stages are C2 and P2. C2's delta and test lie in series and its
shift runs beside the test, so we expect it to use most of its 980 ps
(estimate).

B is set after the first synthesis, within 2 to 4, to come nearest 50,000
cells. The cell counts for each B, the chosen value, the hold cell count, the
SLVT share and the placed worst slack are recorded here from that synthesis
and placement.

Protocol models
===============

The pre-check, ROB and commit protocol is model-checked before its RTL is
written, with one model of the messages and one of the pipeline cycle by cycle.
The models, their sizes and what they leave out are described in the protocol
models document. Every decision that the models force on this specification is
entered here when they have run.
