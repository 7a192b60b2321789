========================
rpl_engine specification
========================

``rpl_engine`` is the inbound IPsec ESP anti-replay and commit engine of one
200 Gb/s port. It holds a 512-bit anti-replay window for each of 512 SAs. Each
packet's header descriptor is checked against its SA's window and against the
packets still in flight, the packets that may be new are sent to eight AES-GCM
lanes, and every packet is released in arrival order once its ICV verdict is
back. The window is written only when a packet commits.

The block runs at 850 MHz, or at 1 GHz in the fast speed grade, on ASAP7 with
the metal stack cut to M7. One layout serves both grades. It is laid
out flat as one level with 22 SRAM macros and 66,008 standard cells at the
product setting (see Timing budgets), against the requirement's estimate of
about 50,000. The ports, field layouts, registers and every rule that can be
seen at the ports are given in the *rpl_engine interface* document. This
document describes how the engine meets them.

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
                    against each other and against their entries over three
                    stages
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
the SA's top as RFC 4303 does in appendix A2.2, with a window of W = 512. The
exact rule, including the cases that give REPLAY when the high half would leave
its 32-bit range, is stated in the interface document (section Anti-replay
rules). In the hardware this is a comparison of seq against Tl - 511 (taken
modulo 2^32) and a test of Tl against 511 in P2, and an increment or a
decrement of Th in P3 (see Pre-check). The underflow case (Th = 0 with Tl below
511 and seq in the upper part of the range) is the one that matters in
practice, because it is what a fresh SA sees for sequence numbers near 2^32. The overflow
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

The ROB descriptor entry holds the 87-bit handle in bits 86 to 0, the inferred
ESN high half in bits 118 to 87 and the SA in bits 127 to 119. The commit takes
the SA for its release from the descriptor in C1, so no 128-to-1 select of the
SA flops sits on that path.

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
Mpps at 850 MHz and 500 Mpps at 1 GHz, against 298 Mpps for minimum frames at
200 Gb/s).

The phase flop is cleared by the core reset, so the slots have a fixed relation
to the end of reset.

Reset sweep
-----------

After a core reset the store writes zero to every word of all 20 window and top
macros. In each write slot it writes one word address in all 20 macros at once,
from 0 to 255, so the sweep takes 256 write slots (512 cycles). SWEEP_DONE is
set when the last write has been made, 512 cycles after the reset ends in
simulation. No pre-check read and no commit runs
during the sweep, and an SA init waits for it.

Pre-check
=========

``pd_ready`` is high when the input register is empty, a tag is free, the
reset sweep has ended and ENABLE is set. It depends on no input in the same
cycle. A descriptor is taken into the input register at the edge that ends
P0, and its P1 is the first read slot after that edge. P1 to P4 then take one
cycle each and never stall. Because the register holds one descriptor, the
intake takes at most one descriptor every two cycles.

======= ====== =========================================================================
stage   slot   work
======= ====== =========================================================================
P0      any    ``pd_*`` transfer into the input register, which also loads eight
               copies of the search key (SA and seq), one for each group of 16 entries
P1      read   address the pre-check copy with the SA's bank, allocate the ROB entry at
               the tail, compare the key with every entry and register the 128 matches
P2      write  read data back about 0.24 ns after the edge, bank select, reduce the
               matches, ESN inference flags, offset = Tl - seq in 9 bits
P3      read   form the high half, select the window bit at the offset, verdict, load
               the dispatch queue
P4      write  ``dsp_valid`` from the dispatch queue, verdict into the entry (pending
               flag and state), ROB descriptor write
======= ====== =========================================================================

A descriptor whose acceptance edge is followed by a read slot is dispatched
at the fourth edge after its acceptance, and one that waits a cycle for the
read slot at the fifth. This is within the bound of six cycles in the interface document.
The bench measures ``precheck_latency_cycles`` = 5 in ``test=workload``, the
case with the wait.

The inference avoids a 32-bit subtraction in P2. P2 compares bits 31 to 9 of
Tl and seq for equal, one apart and below (seq + 1 is prepared in P1), beside
a 9-bit subtraction of the low bits, and registers from them the epoch (the
previous, the same or the next high half), the in-window flag and the range
flag. P3 forms the high half Th - 1, Th or Th + 1 in two 16-bit pieces, whose
carry and borrow come from flags that P2 registered.

Pending compare
---------------

A packet is pending from its pass at pre-check until its release on ``cd_*``.
Its ROB entry holds a pending flag for that time, written from the P4
register. The compare in P1 looks at the full SA and the full 32-bit sequence
number of every entry whose pending flag is set. P4 is a write slot, so the
next P1 comes one cycle after it and already sees the flag. The only
descriptor ahead whose flag is not yet written is the one in P3, which is
compared in P1 as well. That match counts only if the descriptor in P3
passes, which P2 learns from the P4 register. A match gives DUPLICATE unless
the window test gives REPLAY, which takes precedence.

We compare all 32 bits rather than a 9-bit window offset, because two packets
of one SA in flight can lie 512 or more apart (one of them ahead of the
window), and a short compare would alias them.

The flag is cleared only by the packet's own release, or by an SA init that
flushes the packet. It is not cleared by the lane result, so a copy of a
packet whose ICV pass has come back but which has not yet committed is still
caught (review finding R2). We hold it until the release rather than until
Cw because the tag is held that long as well (see Reorder buffer). A copy
whose P1 falls after Cw but before a release that ``cd_ready`` holds back is
REPLAY where the committed window rejects it, and DUPLICATE otherwise.

A pre-check read made before a commit's Cw returns the window without that
commit, but the committing packet's flag is still set during that read, so a
copy of it cannot pass. A read in the read slot after Cw sees the new window.
This is the stale window case of the interface document. A packet that passed
on the stale window is tested again at commit and released as LATE_REPLAY if
the newer window rejects it.

Dispatch queue and issue
------------------------

P1 to P4 never stall, because P2 must take the macro data in the cycle it
appears and P4 must write the ROB descriptor in its write slot. Back-pressure
is absorbed instead by a dispatch queue of two words, which drives ``dsp_*``.
A descriptor in P3 writes its word into the queue and advances the queue only
if it passes. A descriptor enters P1 only when the queue can take its own word
and that of the descriptor in P3, that is when the queue is empty, or holds one
word and P3 is empty. At full rate with ``dsp_ready`` high the queue is empty
at every issue, so this never stops the flow. A descriptor in the input
register always finds a tag, because ``pd_ready`` stays low while all 128 are
in use.

Rejects
-------

A reject (REPLAY or DUPLICATE) still takes an ROB entry, so that it is released
in order, but it sets no pending flag, gets no dispatch, and is complete once
P4 has written its verdict.

Reorder buffer
==============

The ROB is a circular buffer of 128 entries. Each entry has, in flops, the SA,
the 32-bit sequence number, a state, the pending flag and a flushed flag. Its
descriptor is in the two 128x64 macros.

============== =======================================================================
state          meaning
============== =======================================================================
free           not allocated
allocated      in P1 to P4
waiting        passed pre-check, waiting for its lane result
pass, fail     result received
conflict       two or more lanes returned its tag in one cycle
reject         REPLAY or DUPLICATE at pre-check, with the code kept
============== =======================================================================

A complete entry holds a 3-bit code. A lane result writes PASS, ICV_FAIL or
RESULT_CONFLICT in I3, and the P4 verdict writes REPLAY, DUPLICATE or SA_INIT
(a descriptor flushed by the end of its P3). No other event writes it, so the
code also tells whether the packet was dispatched (see Dispatched bit).

Three pointers run round the buffer:

* the tail, where P1 allocates,
* the commit-start pointer (the head), which advances when an entry enters C0,
* the free pointer, which advances when an entry's release completes on
  ``cd_*``. The same edge clears the entry's pending flag.

The buffer is full when the tail has reached the free pointer, and
``pd_ready`` is low while it is. The head alone would free an entry at C0, and
a new packet could then take the entry and overwrite its tag while the old
packet's flag is still needed (second review case 5). Freeing at the release
rather than at Cw keeps the interface's limit of 128 packets between
acceptance and release under ``cd_ready`` back-pressure, when releases wait in
the release queue. With ``cd_ready`` high the release completes at the end of
Cw, so the timing is the same. Every entry, reject included, passes through C0
to Cw and the release queue in order, so the free pointer follows the head by
at most as many entries as the release queue has slots.

Tags are the entry indexes. They are given out in order from the tail, which
starts at 0 after a core reset.

The ROB keeps a copy of the head entry's SA, loaded in every write slot. The
head and the entries change only at the ends of read slots, so the copy is
always current in C0 and drives the commit copy's address and bank select from
a flop.

Result ingress
==============

A lane result takes three stages.

======= ==================================================================================
stage   work
======= ==================================================================================
I1      capture the eight results, with each tag also as three one-hot groups (bits 1
        and 0, 3 and 2, 6 to 4), so that the entry select of I2 is one gate deep
I2      compare the eight tags pairwise (28 compares), read each tag's state and echo
        fields from its entry, check them, and register per lane a write flag, the tag,
        the verdict and a conflict flag, and the RESULT_ERROR and RESULT_CONFLICT events
I3      write the entry state
======= ==================================================================================

The checks of I2 are these.

* Where two or more tags are equal, RESULT_CONFLICT is set. If the entry is
  waiting, it becomes conflict. Otherwise the results are dropped and
  RESULT_ERROR is set as well.
* A single result for an entry that is not waiting, or whose SA echo or
  sequence echo (bits 30 to 0) differs from the entry, is dropped and
  RESULT_ERROR is set. The entry keeps waiting for its own result.
* Otherwise the entry becomes pass or fail.

An entry written in I3 still shows as waiting to I2 in that cycle. A result in
I2 whose tag has a write in I3 is therefore refused as not waiting, which is
what a second result for the tag must get. The status bits are set at the end
of I3, from events registered at the end of I2.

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
   release queue has a free slot, and, for B of 1, the fill spacing allows it.

================= ======== ========================================================================
stage             slot     work
================= ======== ========================================================================
C0                read     read the head's ROB descriptor, and for an ICV pass the commit copy
                           (SA's bank, addressed from the head SA copy), take a release slot,
                           dispatched bit from the entry's code
C1                write    gather registers (512 + 64 bits and the ESN), handle and SA from the
                           descriptor into the release slot, bypass search
C2                read     newest window by the registered hit, delta = ESN - top for every
                           candidate top, ahead, clear and too-old flags, first half of the shift
C3                write    second half of the shift, test of the window bit, clear, set the bit,
                           new top, disposition, result into the bypass entry
C4 to C(w-1)               control only (SA, entry, release slot, disposition, dispatched bit),
                           disposition and dispatched bit into the release slot at the end of
                           C(w-1)
Cw = C(2B+1)      write    write both copies from the bypass entry, ``cd_valid`` rises
================= ======== ========================================================================

For B of 1, Cw is C5, as for B of 2. The descriptor is used at the end of C1.
Its handle and SA go straight into the commit's release slot and its ESN high
half into the C2 register, because the descriptor macros cannot be read again
later. Every later read slot belongs to another commit's C0. The write data
for Cw is not carried down the stages. The bypass entry that C3 loaded still
holds it in Cw (see Bypass entries).

The commit decision for the head entry:

================================ ================================ ================= ==========
entry                            action                           disposition       dispatched
================================ ================================ ================= ==========
reject                           no window access                 REPLAY, DUPLICATE 0
flushed, code from P4            no window access                 SA_INIT           0
flushed, code from a lane result no window access                 SA_INIT           1
conflict                         no window access                 RESULT_CONFLICT   1
fail                             no window access                 ICV_FAIL          1
pass, still new at commit        slide or set, write both copies  PASS              1
pass, now set or too old         writes back the unchanged window LATE_REPLAY       1
================================ ================================ ================= ==========

An ICV pass reads, takes a bypass entry and writes both copies whatever the
re-test gives, because the re-test comes after C0. A late replay therefore
writes its window back unchanged. In every case the tag and the pending flag
are freed when the release completes on ``cd_*``.

Dispatched bit
--------------

The release carries the interface's dispatched bit in ``cd_data[12]``. No
entry holds a flag for it. In C0 the commit derives it from the head entry's
code, which is PASS, ICV_FAIL or RESULT_CONFLICT exactly when a lane result has
completed the entry, and a result can only come for a dispatched packet. A
flush sets the entry's flushed flag and leaves its code alone, and the flushed
flag alone turns the disposition into SA_INIT in C1. A dispatched packet that
an init flushed therefore keeps the bit, and one that the init stopped before
its dispatch has code SA_INIT from P4 and gets 0. A reject that an init flushes
later keeps its REPLAY or DUPLICATE code and gets 0 as well.

The entry waits for its result from P4, while its word may still be in the
dispatch queue. A lane fault that returns the tag on two lanes in that time
completes the entry as a conflict. Up to release 2.1 the packet was then
released with the bit at 1 before its word left. From release 2.2 the head
does not start its commit while its tag is in a valid word of the queue
(``head_start & ~hold``), so the packet waits at the head until the word's
``dsp_*`` transfer and the bit at 1 always follows the dispatch. ``hold`` is
true when a word is valid and its 7-bit tag equals the ROB head pointer. A
word is valid as ``queue_count[1] | (queue_count[0] & (queue_head == s))``,
which also counts both words at a count of 3, a state the queue never
reaches. The valid terms are needed because a word keeps its contents after
its transfer and P3 writes the tail word for rejects too (design review,
items J2 and M1). ``hold`` is also high in ordinary back-pressure while the
head's word waits, but the head then has no result and cannot start anyway.
Release 2.2 builds this from the 2.1 spares in the metal layers alone (Sizing
case F2).

The bit is registered with the disposition at the end of C0 (``c1_dispatched``)
and travels beside it through C1, C2, C3 and the control stages C4 to C(w-1).
It is loaded into the commit's release slot at the end of C(w-1), together with
the disposition, and drives ``cd_data[12]`` from the head slot from Cw, when
``cd_valid`` rises, until the transfer. An SA init's pseudo-commit carries a
bit as well, but takes no release slot, so the bit never reaches the port.

Re-test and shift
-----------------

C2 forms delta = ESN - T with its borrow, once for each candidate top (the
gathered top and the top of every bypass entry) in parallel. The one-hot hit
registered in C1 then picks the flags of the newest top (ahead, 512 or more
ahead, too old) and delta[8:0], so the 64-bit select of the top stays out of
the subtraction.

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
``BYPASS_ENTRIES`` (B) sets the number of entries and the write stage,
Cw = C(2B+1).

* Only a commit that writes the window takes an entry: an ICV pass (PASS or
  LATE_REPLAY) or an SA init. We call it a fill. Fills take the entries in
  turn when they start. Other commits neither read nor write the window and
  take no entry.
* At the end of its C3 a fill loads its entry with its SA, new top and new
  image, and the entry becomes valid. The same edge clears the valid flag of
  any other entry of that SA, which the new fill supersedes.
* An entry stays valid until it is superseded or loaded again. Once its write
  has landed it equals the macro, so a later hit on it gives the same data as
  the read.
* C1 compares the SA of the commit in C1 with every valid entry and with the
  fill that the commit in C3 makes at the end of that same cycle. The one-hot
  hit is registered once for each 128-bit slice and once for the top, so the
  select in C2 fans out from flops. No hit selects the gathered window.
* In Cw both copies are written from the fill's entry.

A fill that starts in read slot s writes at the end of s + 2B + 1. The last
commit whose C0 read comes before that write starts at s + 2B and is in C2 at
s + 2B + 2. With B of 2 or more, the next fill of the same entry is the B-th
fill after, which starts at s + 2B at the earliest and loads the entry at the
end of s + 2B + 3. So the entry is kept through that C2 and through its own
Cw, and no start is ever refused for the bypass, back-to-back fills of one SA
included (review findings R1 and R8). With B of 1 the next fill could start
at s + 2 and load the only entry at the end of s + 5, before the commit of
s + 4 has used it. Fills are then spaced four cycles apart, while other
commits can start in between. B of 1 therefore does not meet the throughput
target.

The worked case of review finding R1 uses B = 2. X (SA 7, ESN 1000) starts at
cycle t, Y (SA 9) at t + 2 and Z (SA 7, ESN 1001) at t + 4, all three ICV
passes.

====== ========== ========== ========== ==================================================
cycle  X          Y          Z          bypass entries
====== ========== ========== ========== ==================================================
t      C0
t+1    C1
t+2    C2         C0
t+3    C3         C1
t+4    C4         C2         C0 (read)  entry 0 = X from this cycle
t+5    C5 = Cw    C3         C1         X's write from entry 0 lands at the end of the
                                        cycle. Z's search hits entry 0
t+6               C4         C2         entry 1 = Y (SA 9). Z takes X's image from entry 0
t+7               Cw         C3         Y's write from entry 1
t+8                          C4         entry 0 = Z, which superseded X
t+9                          Cw         Z's write from entry 0
====== ========== ========== ========== ==================================================

Z's C0 read at the end of t + 4 misses X's write, so Z needs X's entry in its
C2 at t + 6. Had the entry been dropped or loaded again before then, Z would
slide the window without bit 1000, write that back, and a later replay of 1000
would pass. The commit that starts at t + 6 reads after X's write and would
find the same data in the macro and in the entry.

The loop from one commit's C3 result to the next commit's C2 input, through the
bypass select, the delta, the re-test and the shift, closes in two cycles. It
is the block's critical loop. It is not pipelined further, and no multicycle
path is used anywhere on ``core_clk``. The search in C1 takes the SA compare
out of the loop, and the parallel deltas take the 64-bit select out of it.

Release queue
-------------

Releases wait in a release queue that drives ``cd_*``. It has (w + 1) / 2
slots, with w the index of Cw. That is B + 1 for B of 2 or more and 3 for B of
1, because Cw is C5 for B of 1 as for B of 2. Every packet commit takes the
next slot at C0, and an SA init takes none. C1 loads the handle and SA, and the
disposition and the dispatched bit follow at the end of C(w-1), so
``cd_valid`` rises in Cw. A commit starts only when a slot is free, so a
release never waits inside the pipeline. A commit releases at the end of its
Cw when ``cd_ready`` is high, so at full rate no more commits are between C0
and their release than there are slots, and the queue never stops the flow.
Under ``cd_ready`` back-pressure the commits stop once every slot is taken,
the tags fill up, and ``pd_ready`` falls when all 128 are in use.

Counters
--------

DROP and REPLAY are counted when a release completes on ``cd_*``, so that
what software reads matches what the packet buffer has seen. Each counter
steps in four 16-bit chunks. A flag registered with the count tells each upper
chunk that every bit below it is one, so it steps in the same increment in
which they wrap, and the 64-bit value is exact in every cycle. A LO read and
the snapshot of the high word happen in the same core cycle, and an increment
in that cycle is seen by the next read.

SA init
=======

An SA init is a pseudo-commit. When its register write is performed in the
core, it starts at the next read slot, ahead of any packet commit (at B of 1
also after the fill spacing). It produces a zero image and top 0 in C2 and C3,
loads them into its bypass entry, and writes both copies in its Cw. Later
commits of the SA take the zero image from the bypass entry until the write can
be read back, and the window is still written only at commit (review finding
R4). The register write is acknowledged after Cw. An init takes no release
slot, and it waits while the reset sweep runs.

At the init's C0 the engine compares the SA with every ROB entry and with the
descriptor in the input register (P0), and from C0 to Cw inclusive it also
marks every descriptor of the SA whose P1 falls in that time. Marked packets
that have not started their commit are released as SA_INIT without window
access. The marking in P1 covers packets that read the old top during the init
(second review case 1). The marking of P0 covers a packet that is held in P0
past the init's Cw by back-pressure. Without it that packet would read top 0,
infer high half 0, and, if the old SA's high half was also 0 and the old key
is still in the lanes, commit an ESN far ahead of the new SA's first packets.

A marked packet's pending flag is cleared at once, and marked descriptors never
count in the pending compare, so the new SA's first packets are not taken for
copies of old ones. This includes entries of the SA that have already started
their commit. Their disposition is fixed, but their flag is cleared before
their release. The three runs of the interface document allow it, because
every later packet of the SA that could match them is either flushed or judged
against the new window.

A packet marked by the end of its P3 is not dispatched, including one in P3 in
the init's C0 cycle, and its dispatched bit is 0. One marked later that passed
the pre-check has been, or will be, dispatched, stays waiting for its lane
result, and is released only after the result has come back, so that no
result can arrive for a tag that has been given out again. Its dispatched bit
is 1. A reject marked later has no result to wait for and is released as
SA_INIT with the bit at 0, for example a REPLAY that waits behind a head whose
result is still out.

C0 is a read slot, and so are P1 and P3, so the init's C0 meets a packet of its
SA in one of these places:

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - packet at the init's C0
     - marked by
     - dispatch
     - dispatched
   * - in P0 or P1, or accepted later with its P1 by Cw
     - input register compare, or in its P1
     - none
     - 0
   * - in P3
     - entry compare, and P3 sees the start
     - none
     - 0
   * - past P4 after a pass, commit not started
     - entry compare
     - queued or sent
     - 1
   * - past P4 after a reject, commit not started
     - entry compare
     - none
     - 0
   * - commit started
     - entry compare, pending flag only
     - unchanged
     - unchanged

The first cycle in which a marking can come after P3 is therefore the read slot
after P4, two cycles after P3. By then P3 has loaded the packet's word into the
dispatch queue. The init does not touch the queue, so with ``dsp_ready`` low
the word stays queued through the init and is dispatched once ``dsp_ready``
rises, possibly after the init's acknowledge. The packet then waits for its
result like any other flushed packet and is released as SA_INIT with the
dispatched bit at 1. Dropping the queued word instead would leave the entry
waiting for a result that never comes (M11 under Protocol models).

Register port
=============

The register port works on ``reg_clk``. The registers themselves, the counters
and the access logic are on ``core_clk`` and are cleared by the core reset.

Crossing
--------

* When the port is idle, samples ``reg_req`` high and sees the core idle, it
  captures ``reg_addr``, ``reg_wdata`` and ``reg_write`` into ``reg_clk``
  registers that have no reset, and one ``reg_clk`` cycle later raises its
  request level.
* The core synchronises the request level (``rpl_sync``), takes the request,
  reads the captured address and data, performs the access, loads its read
  data register, and raises its acknowledge level. It keeps a busy level high
  from taking the request until it sees the request level fall after its
  acknowledge.
* The port synchronises the acknowledge, loads ``reg_rdata`` from the core's
  read data register as the synchronised acknowledge rises, raises
  ``reg_ack`` and lowers its request level at the same edge. The core then
  lowers its acknowledge and busy levels.
* The port lowers ``reg_ack`` once it has sampled ``reg_req`` low and sees the
  busy and acknowledge levels both low. It accepts a new request only when it
  sees both levels low.

The address and data registers have no reset so that a register reset cannot
change them while the core is still using them (second review case 4). The
busy level lets the port know, after its own reset has cleared its state,
whether the core is still working on an access from before the reset. The
synchronisers of the busy and acknowledge levels have no reset and keep
tracking the core while the port is in reset, so the port sees the core's real
state as soon as its reset ends. A request level that was raised before a
register reset stays high for at least one ``reg_clk`` cycle (5 ns), which is
longer than the four ``core_clk`` cycles that the core needs to take it, so
the core never sees half a request.

A core reset clears the busy and acknowledge levels, and after it the core
takes no request while the sweep runs below window 16 (``sweep_early`` from
the window store). That is 31 or 32 ``core_clk`` cycles after the reset ends,
depending on the write slot phase. Until then any request level raised before
the reset has settled: an access that the port had acknowledged has its level
low since that edge, and an overlapping register reset has cleared the level
at its edge j + 2, three ``reg_clk`` edges after ``reg_rst_n`` fell at most.
With ``reg_rst_n`` low before the core reset ends, those three edges come
within the 29 ``core_clk`` cycles before the synchroniser samples the level
for the core's first possible take, for ``reg_clk`` periods up to 9.6 ns at
1 GHz and 11.3 ns at 850 MHz. The same edges bound the acknowledge of an
access that the core performed just before its reset: when the port's
acknowledge synchroniser has sampled the core's acknowledge before the reset
cleared it, the port raises ``reg_ack`` and lowers that access's level at
most two edges after the reset ends. Within the interface's range of
``reg_clk`` periods, 5.0 ns to 9.6 ns, the port has therefore lowered that
level before the core can take it. A level that is still high belongs
to an access that the port has not acknowledged, which the core then performs,
once more if it had performed it before the reset. The port returns to idle
when it sees both levels low after it has lowered its request level, and a
core that has cleared them, after the access or by its reset, never takes
that level again, so the port is idle whenever ``reg_ack`` has fallen.

An access that meets the hold-off raises the acknowledge level at most 33
``core_clk`` cycles after the reset ends (38.8 ns, or 33 ns at 1 GHz). The port
catches it at the eighth ``reg_clk`` edge after the first edge after the reset,
or the ninth if an edge is lost, and sets ``reg_ack`` two edges later, which
gives the 11 edges at 850 MHz, 10 at 1 GHz, within the interface's 12.

Every crossing carries either a level through a two-flop synchroniser or data
that is held for at least one period of the receiving clock before the
synchronised level that qualifies it changes. The data paths are bounded with
``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period (1.176 ns,
or 1.000 ns in the 1 GHz grade), in both directions, and their hold checks are removed. The handshake allows at
least 5 ns for them to settle.

The access bounds are derived in the interface document (section Register
port).

Clocks, resets and modes
========================

Clocks
------

=========== ===================== ================================ =========================
clock       period                source                           modes
=========== ===================== ================================ =========================
core_clk    1.176 ns (1.000 ns)   port ``core_clk``                func
reg_clk     5.0 ns                port ``reg_clk``, asynchronous   func
shift       10 ns                 both clock ports                 shift
=========== ===================== ================================ =========================

The figure in parentheses is the 1 GHz grade's. Its port budgets are the same
shares of the cycle as at 850 MHz: 400 ps for ``pd_*`` and ``cd_*``, 451 ps for
``dsp_*`` and 502 ps for the lane inputs, against 470, 530 and 590 ps. One set
of constraints holds both grades (``func_1ghz.sdc`` and ``shift_1ghz.sdc`` select
the fast one), and the layout is closed at 1 GHz, whose every bound is the
tighter. The closure is described in the *Closure of the 1 GHz grade* note.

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
func    0         0           core_clk 1.176 ns (1.000 ns), reg_clk 5.0 ns
shift   1         1           10 ns on both clock ports
======= ========= =========== ==================================================

Both pins are set by case analysis in each mode's constraints. In ``shift`` the
reset synchronisers are held released and every clock gate is open, so the
chains shift on every edge.

Scan and clock gating
---------------------

The block is fully scanned, with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chain 15 holds the ``reg_clk`` flops (about 65) and is
clocked by ``reg_clk``. Chains 0 to 14 share the ``core_clk`` flops, about 780
each at B = 2 (estimate from the 11,708 flops of the second synthesis), which
sets the shift length. The scan ports stand in the RTL
with ``scan_out`` tied low. The flow swaps the flops for scan flops after the
floorplan and stitches the chains after the first global placement. The flops
are grouped by the clock gate that drives them, the groups are joined nearest
first and the one sequence is cut into chains of equal length, so that
consecutive flops share a branch of the clock tree. Once the tree stands the
chains are stitched again, with each branch ordered by the leaf buffers that
clock its flops. A chain that crossed branches at every step would see their
difference in insertion delay as hold skew at every scan input. No chain ends
on the first flop of a synchroniser. The macros are not in the chains.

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

These are the plan's figures. The floorplan script recomputes the outline from
the synthesised cell area, and the first synthesis came out larger than the
estimate (see Timing budgets). The placement of the product netlist (B = 2,
run p08) gives the following.

================================ ======================================================
item                             run p08
================================ ======================================================
synthesised cell area            10,221 um2 (66,008 cells)
macro area                       26,003 um2
core                             283.9 um wide, 227.9 um tall (64,690 um2, 1.246:1)
die                              286.0 x 230.0 um, 1.08 um margin
utilisation                      56.0% at the floorplan, 58.6% placed
west end free of macros          about 69 um
================================ ======================================================

The outline is frozen with the RTL from these figures.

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
* The west end, free of macros (about 69 um at p08), holds the pre-check control,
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

The channel rows are about 6 um long inside the halos, and cells there must
still lie within 30 um of a tap. The tap step therefore uses the tap cell as
the end cap too, so every row piece, the short ones in the channels included,
has a tap at each end.

Pins use the layers that run across their edge. ``pd_*`` is on M4 at the west
edge, ``cd_*`` on M6 at the east edge (over the ROB macros), and ``dsp_*`` and
the south pins on M5. The lane pins alternate between M5 and M7, because they
cross the north row. Every pin keeps clear of the power straps on its layer.

Spare cells
-----------

Release 2.1 adds spare cells to the base layers, so that a later fix can be
made with a metal-only change. We size them for the fixes such a change will
carry: a term added to a decode or a compare, a gated enable, a register bit,
or a state change of one to four bits. The spares stand in clusters of 33
cells on a 40 um grid over the standard-cell area. The figures below are from
the 2.0 layout (r15) and its 1 GHz sign-off (s12), unless a run is named.

=============== =============================================== ==========
group           cells (all ``_ASAP7_75t_L``)                    per cluster
=============== =============================================== ==========
ties            TIELOx1, TIEHIx1                                2
gates           NAND2x1 2, NAND3x1, NOR2x1 2, NOR3x1, AND2x2 2, 23
                AND3x1, OR2x2 2, OR3x1, AOI21x1, OAI21x1,
                AOI22x1, OAI22x1, XOR2x2, XNOR2x2, INVx2 2,
                INVx4, BUFx2, BUFx4
hold cells      HB1xp67 2, HB2xp67 2, HB3xp67, HB4xp67          6
scan flops      SDFHx1 2, on ``core_clk``                       2
total                                                           33
=============== =============================================== ==========

AND2 and OR2 are taken at x2, the smallest size the library has. XOR2x2 and
XNOR2x2 are taken because they are narrower than their x1 and have two thirds
of its input capacitance. Every gate input and the D of each flop sit on the
cluster's low tie, and the gate outputs are left open. The high tie drives
nothing and is kept for a fix that needs a constant one. A cluster takes
13.7 um of row. It is placed as two rows of 8.2 um, which leave room for the
register port's extra flops in every cluster.

The clusters in the register port's region carry two more SDFHx1 on
``reg_clk``. Spare flops have no reset, because the design's resets are
synchronous. A fix puts a spare AND2x2 or NOR2x1 in front of D.

Cluster places
~~~~~~~~~~~~~~

The standard-cell area is found from the core and the placed macros. Every
macro with its 1 um halo is kept out, and so is the channel between two macros
of a row that stand up to 8 um apart. The cluster points form a regular grid
of 40 um, half a pitch in from the core corner. A grid square whose centre
lies in one of the dense regions below gets a point at that centre too. These
regions are taken from where the 2.0 layout placed the registers of the units
named. No point is kept in the avoided region, which is the hot spot of the
2.0 congestion map at the west end of the macro rows. There, global route
overflow over the adjusted capacity was concentrated at x 100 to 120 um and
y 80 to 180 um, and in the west part of the band.

=========================== =============================================
region (x0 y0 x1 y1, um)    units placed there in 2.0
=========================== =============================================
120 60 262 125              commit head and C0 to C3
10 90 110 145               ROB head and pending compare
70 125 190 187              lane ingress
2 100 68 228                pre-check and dispatch queue
2 1 68 30                   register port, and the ``reg_clk`` spare flops
100 80 120 180              avoided (congestion hot spot)
=========================== =============================================

A point takes the nearest pair of rows within 10 um where both halves of the
cluster fit clear of the keep-out and of the taps. A point with no such place
is dropped. The cluster keep-out also covers the avoided region and 5 um at
each mouth of a channel, where the window buses fan out into the band. The
2.1 floorplan (r17) gives 34 clusters, two of them in the register port's
region.

Reach and pitch
~~~~~~~~~~~~~~~

A spare placed away from the logic it fixes costs the wire twice. The old
driver drives the wire to the spare, and the spare drives it back to the load.
We take the weakest logic spare for both legs, a wire on M2 and M3, and the
largest spare input (1.25 fF) as the load. Setup at SS is derated by 1.05.

=================================== ============================ ========================
item                                figure                       source
=================================== ============================ ========================
drive of the weakest spare (AND3x1) 5.15 kohm                    slope of the SS tables
wire on M2 and M3                   41 ohm/um, 0.195 fF/um       R of the platform, C
                                                                 from s12's extraction
delay of a spare driving L um       30.3 + 1.06 L + 0.004 L^2 ps
slack of a joined path              160 ps                       5th percentile of 1,838
                                                                 control endpoints, SS
added delay allowed                 140 ps                       less the 20 ps setup aim
one-way reach                       77 um
round-trip reach                    40 um
grid pitch                          40 um
=================================== ============================ ========================

Routing is Manhattan, and on a square grid of pitch P the point farthest from
every cluster is a square's centre, P away. The pitch is therefore set to the
round-trip reach. A fix into one of the tighter paths (the commit loop and the
lane decode, +87 ps in 2.0 and +68.4 ps in 2.1, s17) needs a closer cluster
or a BUFx4 (1.3 kohm) as
the spare. The macro channels are outside the grid's coverage. Logic there can
be fixed from the cluster at the channel mouth with the one-way reach, or with
a BUFx4.

Hold cells
~~~~~~~~~~

A new path through one spare gate has a hold slack at FF of 8.2 - 1.05 dB ps,
where dB is how much later the capture leaf is clocked than the launch leaf.
That takes the slowest clock to output of the flops (30.0 ps). With the
fastest (26.7 ps) every padding below grows by 3.3 ps, and the worst leaf pair
within 40 um then needs 28.2 ps, an HB4xp67 rather than an HB3xp67. A
cluster's one HB4xp67 then covers either that pair or a macro input, and the
other takes a hold cell from a neighbouring cluster.
Leaf pairs whose registers lie within 40 um of each other differ by 2.4 ps at
the median and 20.3 ps at worst (26.4 ps across the die). Padding is to the
12 ps hold aim, and a macro input asks for 50 ps of hold. Each cluster holds
six hold cells, enough for one macro input and four paths between leaves.

==================================== =============== ========== ===========
new path                             padding (ps)    cell       per cluster
==================================== =============== ========== ===========
90% of leaf pairs within 40 um       10.6            HB1xp67    2
99% of leaf pairs within 40 um       16.2            HB2xp67    2
worst leaf pair within 40 um         25.1            HB3xp67    1
macro input (estimate)               34.7            HB4xp67    1
==================================== =============== ========== ===========

A fix that opens more paths takes hold cells from a neighbouring cluster,
whose extra 40 um of wire only helps hold. A hold cell costs 30 to 82 ps of
setup at SS. A fix that uses the full reach and also needs a hold cell must
take a closer spare.

Spare flops
~~~~~~~~~~~

The spare flops are clocked from the ``core_clk`` port net before the tree is
built, and the tree takes them as sinks of its root branch. The register port's
spares hang on ``reg_clk`` in the same way. Each spare flop joins the clock
branch of the nearest flop of its domain for the scan order, so the stitch
takes it in where the chain passes by. The
``core_clk`` spares join chains 0 to 14, and the ``reg_clk`` spares chain 15.
The hold at every spare scan input is reported at the tree stage and must not
be negative. After a metal-only change a spare flop can be moved by metal to a
nearby gated leaf of the tree.

The main chain length is the number of ``core_clk`` scan flops over 15. The
2.1 figures below assume that synthesis gives the 2.0 count.

============================================ ============ =================
chains                                       2.0 (r15)    2.1 (r17)
============================================ ============ =================
``core_clk`` scan flops in chains 0 to 14    11,646       11,714
main chain length                            776 to 777   780 to 781
chain 15 (``reg_clk``)                       65           69
============================================ ============ =================

Protection
~~~~~~~~~~

A protected cell (dont_touch) takes no new connection. The order of the steps
is therefore fixed (design review, item J1).

* The supplies are connected before any spare is protected.
* Gates, ties and hold cells are protected when they are placed, with their
  nets.
* The spare flops are stitched like any flop and protected after the stitch
  at the tree stage and its hold repair. A protected flop takes no scan or
  clock connection. Hold repair is done before the protection so that it can
  pad the spare scan inputs whether or not the repair pads in front of a
  protected cell.

The spare count checks every planned spare by name, cell and place. It runs
after global placement, each stitch, placement repair, the tree and its
repair, global route, route, fill, the route ECO, the last repair and the
final export, and it fails the stage on any difference. A separate check on
the final layout also confirms the ties, the open outputs, the flops' clock,
scan enable and chain, and reports the distance from every cell to the
nearest spare of each type.

Sizing case F2
~~~~~~~~~~~~~~

The largest fix we sized is the one for F2 (design review, item F2). It holds
the commit start of the ROB head while the head's tag is still queued for
dispatch (``head_start`` becomes ``head_start & ~hold``). ``hold`` is true when
a valid word of the two-word dispatch queue carries the head's 7-bit tag. The
valid terms come from the queue count and head pointer. They are needed
because a word keeps its contents after its transfer and P3 writes the tail
word for rejects too (design review, item J2). Without them the compare
matches a stale tag and holds the head for ever.

============================= ======== ==========================================
variant                       cells    makeup
============================= ======== ==========================================
two-word compare              36       14 XOR2 or XNOR2, 4 NOR3, 2 NOR2, 2 NAND3,
                                       2 AOI21, 2 AND2x2, 10 BUFx4 or INVx4
one-word compare              21       7 XOR2 or XNOR2, 2 NOR3, NOR2, INVx2,
                                       NAND3, AND2x2, 8 BUFx4 or INVx4
============================= ======== ==========================================

The one-word variant compares only the queue's head word, which is correct
only if a queued tag equal to the ROB head is always in that word. That
invariant is unproven. The queued tags and the queue head pointer sit in the
north-west corner beside the ``dsp_*`` pins, while the ROB head pointer, the
queue count and ``head_start`` sit in the band at x 140 to 156 um. The compare
would be built in the north-west clusters, the head and count bits driven
there from the band clusters, and the AND placed in the cluster beside
``head_start``. The longest wire runs 228 um from cluster to cluster, and the
two-word fix adds 2.1 mm of wire. The timing below is a hand estimate on the
timed ``head_start`` node, with M4 and M5 wire and BUFx4 drivers.

============================================== =========== ====================
path                                           2.0         with the fix
============================================== =========== ====================
worst setup path through ``head_start`` (SS)   +134.5 ps   about +77 ps
new compare path, one-word (SS)                            about +100 ps
new compare path, two-word (SS)                            about +66 ps
worst hold path through ``head_start`` (FF)    +81.4 ps    no less
============================================== =========== ====================

With x1 drivers each 200 um leg costs about 330 ps and the path fails by about
240 ps. Every new path crosses at least one 200 um leg and four gates, and
needs no hold cell. The fix meets 1 GHz on paper, but it needs about eight
clusters' worth of cells, among them every strong driver of those clusters.
The grid could carry it only by emptying them. Release 2.1 keeps the 2.0
function, and F2 stays open as in 2.0.

As built in release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 carries the two-word fix in the metal layers. The plan
(``eco/plan.tsv``) took 51 spares in nine clusters, against the 36 of the
estimate, and the ID bit one more gate, an OR2 in cluster 00 that is counted
with them. The difference comes from the cells that a cluster holds: with one
XOR2 and one XNOR2 a cluster, the other two compares of each pair are built
from NOR2 with AOI21 and from NAND2 with OAI21, and the far word bits and the
queue head pointer get a repeater beside the queue, so that no tapped net
grows a long branch.

* Seven head bits leave the ROB head's band on four BUFx4 and three INVx4
  (clusters 18, 21, 22, 23), and the two count bits on two BUFx2 (18, 23).
* Clusters 15, 14 and 19 beside the queue words each compare two head bits
  against both words and reduce the pair with OR2. Cluster 12 compares bit 6
  and forms the valid terms.
* Cluster 14 forms ``hold`` with OR3 and OAI22 and sends ``~hold`` back once,
  145 um on an INVx4. In cluster 21 two AND2 gate the two start gates that
  synthesis built, and a NAND2 gives the C1 clock gate's enable the inverted
  start directly.

============ ===== ===== ====================================================
cluster      used  left  cells used
============ ===== ===== ====================================================
00           1     34    OR2
12           7     26    XOR2, XNOR2, INVx2, OAI21, OAI22, 2 NAND2
14           11    22    XOR2, XNOR2, NOR2, AOI21, NAND2, OAI21, 2 OR2, OR3,
                         OAI22, INVx4
15           11    22    XOR2, XNOR2, NOR2, AOI21, NAND2, OAI21, 2 OR2,
                         BUFx4, INVx4, INVx2
18           3     30    BUFx4, INVx4, BUFx2
19           9     24    XOR2, XNOR2, NOR2, AOI21, NAND2, OAI21, 2 OR2, OR3
21           5     28    BUFx4, INVx4, 2 AND2, NAND2
22           1     32    BUFx4
23           3     30    BUFx4, INVx4, BUFx2
============ ===== ===== ====================================================

1,075 spares are left, 25 clusters untouched. The change added 2,544 um of
wire on 89 nets (2.1 mm estimated), the longest leg 145 um (228 um estimated),
all long legs on M4 and M5. The estimate's +66 ps on the compare path did not
hold: the C1 clock gate is clocked at the root of the tree, 160 ps ahead of
the ROB head's flops, and its path through the compare came out at +6.6 ps at
1 GHz, 13.4 ps short of the 20 ps aim, with +131.2 ps in 2.1 (run e02). The
other paths through the start keep +51 ps or more. The spares left reach less
far: the nearest cluster with a spare of each type is farther than the 40 um
of the grid for seven types at the 95th percentile, and clusters 18, 21 and 23
have no BUFx4 left.

As built in release 2.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 changes the register port on the 2.2 layout (Crossing). The plan
(``eco/plan_2.3.tsv``) takes 12 spares in three clusters and moves 7 pins.

* Cluster 20, 28 um from the sweep counter, decodes ``sweep_early`` from the
  sweeping flag and address bits 4 to 7 with AND3, NAND2 and NOR2, and a
  BUFx4 sends it 165 um on M4 and M5 to the register port.
* Cluster 09, beside the register port, gates the core's take with an AOI21
  in front of the busy level's gate, keeps the acknowledge level's next state
  complete with NAND3, NOR2 and OR2, and an INVx2 lowers the request level as
  the port acknowledges. One pin moves in the port's withdraw term.
* Cluster 00 sets the ID to 0x52504C04: a NAND2 and an AND2 clear bit 1 and an
  OR2 sets bit 2 for the ID address, and bit 0 goes back to the read data
  alone, which leaves the 2.2 OR2 with an open output.

============ ===== ===== ====================================================
cluster      used  left  cells used
============ ===== ===== ====================================================
00           4     31    OR2 (2.2), NAND2, AND2, OR2
09           5     28    AOI21, NAND3, NOR2, OR2, INVx2
20           4     29    AND3, NAND2, NOR2, BUFx4
============ ===== ===== ====================================================

1,063 spares are left, 22 clusters untouched. The change rewires 38 nets and
adds 500 um of wire (run e04). No touched path limits timing: setup and hold
keep the 2.2 figures at both grades.

Share of the spares
~~~~~~~~~~~~~~~~~~~

Recomputed from the per-cluster figures for 34 clusters and the four
``reg_clk`` flops. Leakage is the mean over input states, because the
libraries give it per state only. SS gives the most, since it is
characterised at 100 C.

================================ ============ ============ ======
item                             spares       2.0 (r15)    share
================================ ============ ============ ======
cells                            1,126        84,061       1.34%
cell area (um2)                  126.9        12,670.9     1.00%
leakage of the cells, TT (uW)    1.34         153.6        0.87%
leakage with the macros, TT (uW) 1.34         2,973        0.05%
leakage of the cells, SS (uW)    13.0         1,426        0.91%
``core_clk`` sinks               68           11,670       0.58%
``reg_clk`` scan flops           4            65           6.2%
================================ ============ ============ ======

The spare area is 0.20% of the core area.

Input port buffers
------------------

Every input that drives logic gets one BUFx2_ASAP7_75t_L. The buffer is made
and fixed before global placement, and its port net is kept (dont_touch) from
then on (design review, items H1 and J5). The chip then sees the same first
cell on every input, and hold repair pads after it. Run r14 of release 2.0
kept the input nets only from global placement on. By then timing-driven
placement had removed some port buffers: in the databases of r15, three
inputs (``lr6_data[39]`` and ``lr7_data[29]`` among them) reach their flops
directly after global placement, and only the hold repair after the tree puts
a cell in front of them. Kept at that point, ``lr7_data[29]`` stayed joined
straight to its flop, 27.5 ps short of hold at SS. Marking the buffer and its
net when the buffer is made prevents that.

The buffer sits beside its pin where the pin faces standard-cell rows. Where
the pin sits over a macro or a macro channel, it sits in a strip of the first
three rows past the macro and its 1 um halo, at the pin's x on the north and
south edges. Every buffer lies within 12 um of its pin's x (or y on the east
and west edges) and never inside a channel's x span, which is kept for the
channel's bus tracks.

======== ========== ====== ===================================================
edge     place      count  inputs
======== ========== ====== ===================================================
west     beside     129    ``pd_valid``, ``pd_data``
south    beside     30     ``reg_req``, ``reg_write``, ``reg_addr[15:2]``,
                           ``reg_wdata[8:0]``, ``core_rst_n``, ``reg_rst_n``,
                           ``scan_en``, ``test_mode``, ``scan_in[15]``
north    beside     1      ``dsp_ready``
north    strip      392    ``lrN_valid``, ``lrN_data`` (8 lanes)
south    strip      15     ``scan_in[14:0]``
east     beside     1      ``cd_ready``
total               568
======== ========== ====== ===================================================

The clock ports are not buffered, since they are left to the tree. The 25
unread inputs (``reg_addr[1:0]`` and ``reg_wdata[31:9]``) get no buffer. The
kept buffers of the scan inputs start the scan chains. Outputs stay as in 2.0,
with each port net kept from global placement on.

The strips take standard-cell rows where the lane wires enter the band. Three
rows of 0.27 um are used below the north row's halo along x 70 to 284 um, less
the channels. That is about 0.8 um of band height, except at the top pair,
where the strip lies below the top-copy macros, above the band. Its effect on
the band's congestion has not been measured yet.

The port check runs at placement, after the route ECO and after the last
repair, and fails the stage in any of these cases.

* An input with a planned buffer drives anything but that buffer. The buffer
  must be the only load, the planned cell at its planned site, fixed and
  protected, with its port net protected.
* The buffer lies deeper than the strip (three rows) from the core edge or
  from the macro past which it sits, or further than 12 um along the edge
  from its pin.
* An input without a planned buffer drives anything.

Outputs are checked as in 2.0. An output net may reach only buffers,
inverters and delay cells, or be driven by a tie cell.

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
M5      0.12 um       3.6 um           not limited          not limited
M6      0.288 um      7.2 um           7 of 112.5           12.4%
M7      0.544 um      13.5 um          11 of 210.9          10.4%
======= ============= ================ ==================== ==================

A strap takes every track on which a minimum-width wire would come closer to it
than the layer's spacing to a wide wire. On M6 and M7 (pitch 64 nm) that is 7
tracks for a 0.288 um strap and 11 for a 0.544 um strap. Each layer carries a
VDD and a VSS strap in every pitch, so the shares are 2 x 7 / 112.5 and
2 x 11 / 210.9. Both stay well inside the limit of 25%, which leaves the rest
for the 512-bit buses. The flow measures the share on the placed grid and stops
above the limit. At p08 it measured 12.2% of the M6 tracks and 10.4% of M7.

The chip grid feeds every second M7 strap of each net, 27.0 um apart, at points
spread evenly along the strap, 28.5 um apart on the p08 core. Both spacings are
inside the limit of 30 um. That gives 176 feed points, 88 per net.

IR budget
---------

The limit is 3% per rail. We first estimated the drop by hand, for a grid with
M5 at 5.4 um and M6 at 10.8 um and the typical 0.7 V supply (21 mV). The
current is estimated from 57 mW in the macros (16 x 3 + 4 x 1.5 + 2 x 1.5 mW,
every macro accessed each cycle) and about 30 mW in the cells (estimate), 87 mW
or about 125 mA per rail. The macro rows have the densest load, 3 mW over
1,404 um2, or 3.1 uA/um2, and we use that density for the whole core. In the
1 GHz grade the macros draw 67.1 mW (16 x 3.53 + 6 x 1.77 mW) and the cells
scale with the clock, so every drop below grows by about a sixth; the figures
measured on the 2.0 layout are in the README.
Resistances are the platform's per-layer figures (0.40 ohm per square on M6 and
M7, 0.46 on M5).

================================================ ============ =========================
path (first grid)                                drop (mV)    basis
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

The flow's analysis of the first placement (run p02, slow corner at 0.63 V,
every macro accessed each cycle) gave 2.6% on VDD and 2.8% on VSS on that grid,
well above the hand estimate and too close to the limit. The worst points were
in the north row and its channels. Most of the drop was in M5 and M6, which
carry the macro current up to M7, so we made those two layers denser (the
table above). At p08 the drop is 1.02% on VDD and 1.08% on VSS (estimate: the
placed design, the slow corner, the tool's default activity for the cells). The
figure measured on the routed layout with the workload's activity replaces
these.

Timing budgets
--------------

Figures for SS at 0.63 V and 100 C, with LVT scan flops (SDFHx1) and 5% OCV, at
850 MHz as planned. At 1 GHz every stage has 176 ps less; the *Closure of the 1
GHz grade* note gives the measured paths.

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
P2 (from the macro)               bank mux, 23-bit compares and 9-bit subtraction, epoch
                                  and range flags
C2 (flop to flop)                 bypass select by the registered hit, one 64-bit delta
                                  per candidate top, shift by delta[8:5]
C3 (flop to flop)                 shift by delta[4:0], 512-to-1 test, clear, set bit,
                                  result select
``pd_*``                          610 ps inside for inputs, 560 ps for ``pd_ready``
``dsp_*``                         500 ps inside for outputs
``lrN_*``                         500 ps inside, of which about 60 ps of wire across the
                                  north row (estimate)
``cd_*``                          560 ps inside for outputs
flops (plan estimate)             about 12,500, with 5,800 in ROB tags and flags, 590 per
                                  bypass entry and 2,800 in the commit stages
cells (plan estimate)             about 46,000 at B of 2 before hold repair, about 1,800 more
                                  for each further entry with its write-back stage, and about
                                  1,400 hold cells at the macro inputs
SLVT                              at most 28% of cells, LVT elsewhere
================================= ============================================================

The first synthesis put the worst paths, timed with ideal clocks and
unbuffered wide nets, in the C2 bypass compare and select ahead of the delta
(-164 ps at B = 2), the lane results into the ROB entries, the commit copy's
address from the head pointer, the 64-bit counters and the pending compare. We
took each off its stage without adding latency at the ports: the bypass search
moved to C1 and the deltas run in parallel, the lane results take three
stages, the head SA copy drives the address, the counters step in 16-bit
chunks, and the pending matches are registered in P1. The 512-to-1 test bit
moved from C2 to C3 with the parallel deltas.

B is set after the first synthesis, within 2 to 4, to come nearest 50,000
cells. The counts are the synthesis tool's totals for the pipelined RTL
(second synthesis), macros excluded.

===  ======  ======  =====================
B    cells   flops   slack by the estimate
===  ======  ======  =====================
2    66,008  11,708  +1 ps
3    68,703  12,443  +1 ps
4    71,403  13,183  +12 ps
===  ======  ======  =====================

B = 2 comes nearest and is the product setting. Each further entry costs about
735 flops and 2,700 cells. Every B is above the estimate, by about 16,000 cells
at B = 2. Most of the excess lies in the eight lane read ports of the ROB, each
of which selects the state, SA and sequence echo of one of 128 entries.

At placement (run p08, B = 2) the worst setup slack is +112.6 ps at SS with
ideal clocks, TNS 0, hold +11.8 ps with ideal clocks, and SLVT is 1.0% of the
cells. The routed layout (run r08) has 54 hold cells before the macro inputs
against the 1,400 of the estimate, because each SRAM clock pin hangs on a buffer
of its own that the tree balances with the registers, so the macros are clocked
16 to 36 ps ahead of the registers' mean at SS, and because most macro input
nets have logic between the flop and the pin. Only direct register-to-pin nets
need padding.

Protocol models
===============

Two Murphi models check the ordering and replay rules of the engine as built.
The message model follows every packet as a series of steps between the
parser, the pre-check, the lanes, the commit and the register port, in every
order that the rules allow. The pipeline model steps the same rules one
``core_clk`` cycle at a time, with the registers, tables, stalls and bypasses
of the RTL. ``make model`` runs both through ``model/murphi/run.sh``, which
generates each verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs
it on four threads. It is not part of CI. The script fails when rumur or the
compiler is missing, when a verifier reports an error, and when the runs of
one model take more than five minutes.

Both models work at the smallest size at which requests collide.

======================  ============================  ==================================
item                    message model                 pipeline model
======================  ============================  ==================================
SAs                     2 (symmetric)                 2 (symmetric)
ROB                     3 entries                     3 entries
window                  4 bits                        4 bits
low sequence number     3 bits                        3 bits
ESN                     0 to 15 (high half 0 or 1)    0 to 15 (high half 0 or 1)
sequence numbers        0, 1, 5, 6, or all 8          0, 1, 5, 6, or 0 and 1
bypass entries          implied by the commit queue   B = 2, also 3 and 4 (and 1)
release queue           3 packets                     B + 1 slots, 3 at B = 1
packets per run         3 or 4                        3 or 4
SA inits per run        0 or 1                        0 or 1
lane faults per run     0 or 1                        0 or 1
port stalls per run     any delay before a release    one low period of ``dsp_ready``
                                                      or of ``cd_ready``
======================  ============================  ==================================

With a window of 4 and a low half of 8, the ESN inference meets every case of
the full design: a packet in the window, ahead of it, ahead by the window or
more, wrapping into the next high half, and too old with a high half that
would underflow. The four offered sequence numbers reach each of these within
three packets. Packets whose ESN would exceed 15 are discarded by an
``assume``.

Message model
-------------

``rpl_messages.m`` keeps both window copies as one store, because every write
goes to both in the same slot. One step takes a descriptor from ``pd_*`` to
P4: ESN inference from the stored top, window test, pending search, allocation,
and a dispatch or a reject. A descriptor of an SA whose init lies between its
C0 and its Cw is flushed and not dispatched. A lane can return a job at any
later time.

A commit takes three steps in order. The start re-tests the head against the
newest window of its SA, which is the last result not yet written, else the
store. The write updates the store, and the release frees the tag and its
pending flag. Up to three commits, an init included, lie between start and
write, and up to three packets between start and release. A delay between
write and release stands for ``cd_ready`` held low. An SA init is one step. It
flushes every packet of its SA, those whose commit has started included, and
puts a pseudo-commit with a zero window into the commit queue.

One lane fault can be injected in a run: a second result for a dispatched
packet (which can also be two results for one tag in one cycle), a result for
a reject, or a result with a wrong echo. A message that its receiver does not
expect stops the check. Examples are a write or a release for an entry that is
not committing, an init write with no init running, and a result that finds
its entry not waiting when no fault was injected.

Pipeline model
--------------

``rpl_pipeline.m`` has one rule per cycle, whose inputs are the parser's offer
and one lane result. Between two edges a second lane can inject a duplicate
result, a register write can request an SA init, and ``dsp_ready`` and
``cd_ready`` can fall or rise. The model holds:

* the slot phase and both window copies,
* P0 with its flush flag, P1 to P4, and the dispatch queue of two words with
  its credit test,
* the ROB entries (state, pending flag, flushed flag, SA, sequence number,
  verdict) with the tail, commit-start and free pointers,
* the result registers of I1, I2 and I3, with the write of I3 seen by I2,
* the commit stages C1 to Cw, the bypass entries with their fill pointer, and
  the release queue,
* the init request and its pseudo-commit.

The rules are those of the RTL. The pending search of P1 sees the flags as they
stand in that cycle and compares directly with the descriptor in P3, which
counts only if it passes. A flag is set in P4 and cleared by the packet's own
release or by an init that flushes it. Only fills (ICV passes and inits) take a
bypass entry, in turn at C0. C3 loads the entry and clears every other entry of
the SA, C1 searches the valid entries and the fill that C3 makes in the same
cycle, C2 takes the hit or the gathered window, and Cw writes both copies from
the entry. A commit starts only with a free release slot, and at B = 1 fills
are spaced four cycles apart. The init starts in the next read slot ahead of
the head. It flushes its SA in the ROB, in P0 and in P3 at its C0, and in every
P1 from its C0 to its Cw. Stage positions and slots are checked by assertions
(C2 only in a read slot, Cw only in a write slot, and so on).

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - property
     - how it is checked
     - models
   * - no ESN of an SA accepted twice between inits
     - after a PASS the verifier may watch that SA and ESN, and a second PASS
       before an init of the SA fails
     - both
   * - commit uses the newest window
     - a reference window per SA, updated in commit order, must equal the
       window that a fill re-tests
     - both
   * - store matches the commits
     - with no write of an SA in flight, the store equals the reference, and
       the two copies agree at every edge
     - both, copies in pipeline
   * - release in arrival order, each packet once
     - each packet carries the number of older unreleased packets, which must
       be zero at its release
     - both
   * - one cipher job per sequence number
     - no dispatch while another unreleased, dispatched and unflushed packet
       has the same SA and sequence number
     - both
   * - DUPLICATE only against a live packet
     - a DUPLICATE verdict needs a matching packet that passed and is not
       flushed
     - both
   * - SA init flushes what the interface allows
     - the packets of the SA form, in arrival order, one run judged on the old
       window, one released as SA_INIT and one judged on the new window. A fill
       is re-tested on the same side of the init as its pre-check read. In the
       pipeline model a packet accepted after the init's Cw is in the third
       run, and one accepted before the request and released after Cw is not
     - both
   * - tags
     - at most 3 packets (the ROB size) between acceptance and release, and a
       pending flag only on an unreleased packet that passed
     - both
   * - lane results
     - RESULT_ERROR and RESULT_CONFLICT only after a lane fault
     - both
   * - no deadlock
     - in the message model every state has a rule to fire unless it is
       drained with every budget spent. In the pipeline model no more than one
       cycle passes in which nothing moves, while no lane job, dispatch word or
       ``cd_ready`` stall is outside
     - both
   * - full rate
     - a complete head is refused a start in a read slot only by a waiting
       init, or by a full release queue after a ``cd_ready`` stall. An init
       waits at most one cycle
     - pipeline

The message model has no cycle other than the idle loop of a drained engine,
because every step spends a budget or moves a packet on. Its deadlock check
therefore also shows that every run drains. In the pipeline model the idle
limit is tight: a limit of one cycle fails on a descriptor accepted in a read
slot, which waits one cycle for P1.

Runs
----

The runs ``messages`` and ``pipeline`` check five settings each in one
verifier, with one start state per setting, so that each model is built once
for them. The figures are from ``make model`` on the build machine while other
jobs kept its load at about 20. A build (rumur and the C compiler) took 13 s
for the message model and 17 to 22 s for each pipeline run, which brings the
totals to 135 s and 213 s against the limit of 300 s.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - run
     - settings
     - states
     - seconds
   * - messages
     - 4 packets and an init (sequence numbers 0, 1, 5, 6), 3 packets and an
       init (all 8), 4 packets (all 8), 3 packets, an init and a lane fault
       (0, 1, 5, 6), 3 packets and a lane fault (all 8)
     - 17,256,987
     - 122
   * - pipeline
     - B = 2: 3 packets and an init, 4 packets, 3 packets and a lane fault
       (0, 1, 5, 6 each), 3 packets and an init with a ``dsp_ready`` stall, the
       same with a ``cd_ready`` stall (0 and 1 each)
     - 11,292,495
     - 123
   * - pipeline_b3
     - B = 3, 3 packets and an init (0 and 1)
     - 1,244,291
     - 12
   * - pipeline_b4
     - B = 4, 3 packets and an init (0 and 1)
     - 1,782,957
     - 20

Planted faults
--------------

``run.sh --mutants`` runs each model with one fault, selected by the constant
``MUTANT`` (and by ``STALE_RESULTS`` and ``BYPASS_ENTRIES`` for the last two
rows). Each run must fail on the property named, and each fails within
20 s. ``run.sh --variants`` runs two settings that must pass but do
not fit in the five minutes: B = 1 without the full-rate check, and the
pipeline with a ``dsp_ready`` and a ``cd_ready`` stall in one run.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - id
     - change
     - fails on
   * - M1
     - Review finding R1. A bypass entry is dropped once its owner is in Cw.
       The message model re-tests against the store alone.
     - commit uses the newest window
   * - M2
     - Review finding R2. The lane result clears the pending flag.
     - one cipher job
   * - M3
     - Review finding R4. The init clears both copies in a spare write slot,
       with no flush.
     - SA init flush
   * - M4
     - Second review case 5. The tag and its flag are freed at C0.
     - one cipher job, or tags in the message model
   * - M5
     - Flushed packets keep their flags, and a flushed descriptor in P3 still
       matches.
     - DUPLICATE only against a live packet
   * - M6
     - A fill does not clear the older entries of its SA, and C1 takes the
       lowest-numbered hit.
     - commit uses the newest window
   * - M7
     - P1 does not compare with the descriptor in P3.
     - one cipher job
   * - M8
     - P3 ignores an init that starts in the same cycle.
     - DUPLICATE only against a live packet
   * - M9
     - The C1 search misses the fill that C3 makes in the same cycle. Two
       fills of one SA back to back: the second takes the window gathered
       before the first one's write.
     - commit uses the newest window
   * - M10
     - The init does not flush P0. With ``dsp_ready`` low a descriptor
       accepted before the request waits in P0 past the init's Cw and is
       judged on the new window.
     - SA init flush
   * - M11
     - The init drops the words of its SA that wait in the dispatch queue.
       Their entries wait for results that never come.
     - no deadlock
   * - M12
     - The pending flag is cleared at Cw. With ``cd_ready`` low an ICV fail
       waits for its release while a copy of it is dispatched.
     - one cipher job
   * - stale
     - A duplicate lane result may arrive after its packet's release. A
       retransmission after an ICV fail takes the old tag and the stale fail.
     - a result never completes a later packet (messages)
   * - B = 1
     - One bypass entry. Fills are spaced four cycles apart.
     - full rate

M10 to M12 need a stall of one port and run in the stall settings with the
sequence numbers 0 and 1. Each of them also has a case in the testbench's
``test=review_cases``: M10 the SA init against a descriptor held in P0, M11 an
init of an SA whose two dispatch words wait behind a low ``dsp_ready``, and M12
an ICV fail held in the release queue by a low ``cd_ready`` while a copy of it
arrives after its Cw (see the *Verification* document).

What the models leave out
-------------------------

* The dispatched bit of the release, which follows from the entry's code. The
  testbench checks it on every release.
* Core and register resets, the reset sweep, ENABLE, the counters and the
  register crossing. An init request reaches the core as one event and its
  acknowledge is its Cw.
* The 512-bit datapath. The shift split over C2 and C3 is one step, and an
  advance of 4 or more empties the window.
* The lane echo in the pipeline model, where a result carries only its tag.
  The echo check is in the message model.
* Lane latency has no upper bound, and the lanes are assumed to return every
  job. The pipeline's idle check therefore holds off while a job is out, and
  likewise while a dispatch word waits or ``cd_ready`` is low.
* In the message model the pre-check is one step, so P0 and the P1 to P3
  timing are only in the pipeline model.
* More than one init, one lane fault, one stall or four packets per run, and
  the full sizes (128 entries, eight lanes, 512 SAs). The stall settings and
  B = 3 and 4 offer only the sequence numbers 0 and 1, and B = 3 and 4 run
  without stalls and lane faults. These cuts keep each model within five
  minutes. The settings outside ``make model`` that we ran once are listed
  under What the models found.

What the models found
---------------------

The first models were written to the plan before the RTL. Their findings are
rules of the design now.

* The plan held a bypass entry through the C2 of the commit that starts after
  its Cw, which refuses every third back-to-back commit at B = 2 (two in six
  cycles, 283 Mpps). An entry is needed only through the C2 of the last commit
  that read the commit copy before its Cw. The RTL keeps it until it is
  superseded or loaded again, and round robin over the fills never loads it
  earlier.
* An SA init must clear the flags of the packets that it flushes at once, win
  over a flag set in the same cycle, and keep a flushed descriptor in P3 out
  of the pending compare (M5, M8). Otherwise the first packets of the new SA
  are DUPLICATE of old ones.
* The lane echo cannot tell a late second result for a tag from the result of
  a later packet that reuses the tag with the same SA and sequence bits 30 to
  0 (stale). We rely on the interface's rule of one result per dispatch.
* At B = 1 the plan's admission refused every second start, whatever the
  SAs. The RTL spaces only the fills.

The models of the design as built find no counterexample. They now cover the
changes made in the RTL since: tags and flags freed at the release under
``cd_ready`` back-pressure, bypass entries that are superseded, the flush of
P0 and of commits under way, no dispatch for a packet flushed by its P3, the
dispatch queue and its credit, and the three result stages. We also ran,
outside ``make model``, the pipeline with every setting at B = 1 (without the
full-rate check), B = 3 and B = 4, with 4 packets and an init, and with each
stall and all four sequence numbers, and the message model with 4 packets, an
init and all 8 sequence numbers. None of them found an error.

The models also rest on rules that the RTL keeps. A macro read in the read
slot after a write slot returns the written data. A reject's commit can start
in the read slot after its P4. A flushed packet that was dispatched waits for
its lane result before its release. The pending compare covers the whole
sequence number, so two packets of one SA that lie 2^32 apart count as copies.
