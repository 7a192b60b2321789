Protocol models
===============

The ordering and replay rules of ``rpl_engine`` are checked with two Murphi
models before the RTL is written. The message model follows every packet as
messages between the parser, the pre-check, the lanes, the commit and the
register port, in every order that the protocol allows. The pipeline model
steps the same rules one core clock cycle at a time through the read and write
slots, the pre-check stages, the reorder buffer and the commit stages with
their bypass entries. ``make model`` runs both through ``model/murphi/run.sh``,
which generates the verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on four threads. The script fails when rumur is
missing, when a verifier reports an error and when a model runs past five
minutes. ``run.sh --mutants`` runs the faulty variants below, each of which
must fail with its own property, and ``run.sh --variants`` runs the two
slower designs that must still be safe.

Message model
-------------

``rpl_messages.m`` keeps the two window copies as one store, because the
commit writes both in the same slot. The reorder buffer has its pending flags,
the commit-start pointer and the free pointer. A descriptor is pre-checked in
one step: ESN inference from the stored top, window test, pending compare,
allocation, and dispatch or reject. A lane may return a job at any later time.
A commit is two steps. The start re-tests the packet against the newest window
and the write updates the store, clears the pending flag, releases the packet
and frees its entry. Up to three commits sit between the two steps, and the
newest window of an SA is the last result among them, else the store, which is
what the bypass entries provide. An SA init is one pseudo-commit in the same
queue.

One lane fault may be injected per run: a duplicate result for a dispatched
packet (which also gives two results for one tag in one cycle), a result for a
reject, or a result with a wrong echo. A message that its receiver does not
expect is an assertion. Examples are a write for an entry that is not
committing, an init write with no init running, and a lane result that finds
its entry not waiting although no lane fault was injected.

Pipeline model
--------------

``rpl_pipeline.m`` has one rule per cycle, with the parser offer and one lane
result as its inputs. A second lane can return a duplicate result, and a
register write can request an SA init between two edges. It holds the phase
flop, the P0 input register and P1 to P4, the reorder buffer with its flags and
both pointers, the two window copies, the lane capture registers, the commit
stages C1 to Cw, the bypass entries with their round-robin fill pointer, and
the init request. The read and write slots are kept exactly. P1 and C0 read
only in read slots, Cw writes both copies only in write slots, and a read in
the slot after a write returns the new data.

The rules follow the plan and the interface specification, with the choices
listed under Decisions for the specification. The pending compare in P1 sees the flags
as registered at the start of the cycle and the descriptor in P3. The flag is
set at the end of P3 and cleared at the owner's Cw. Every commit, an SA init
included, takes the next bypass entry at C3. A commit that writes no window
leaves its entry invalid. C2 takes the most recently filled valid entry of the
same SA, else the data gathered at C0. An entry is used from the owner's C4
through C(2B+2), the C2 of the last commit that read the commit copy before the
owner's Cw. A commit (or init) starts at C0 only if the entry that its C3 will
fill is free by then. An init enters C0 in the next read slot ahead of the
packet commit, and flushes its SA as the interface specification states.

Sizes
-----

=======================  ==========================  ===================================
item                     message model               pipeline model
=======================  ==========================  ===================================
SAs                      2 (symmetric)               2 (symmetric)
reorder buffer           3 entries                   3 entries
window                   4 bits                      4 bits
low sequence             3 bits, all 8 offered       3 bits, parser offers 0, 1, 5, 6
ESN                      0 to 15 (high half 0, 1)    0 to 15 (high half 0, 1)
lanes                    any number of jobs out      1 result per cycle, 1 fault lane
bypass entries           implied by the queue        B = 2, 3, 4 (Cw = C5, C7, C9)
commits in flight        3                           B + 1
packets per run          4, or 3 with a lane fault   3, or 4 without an init
SA inits per run         1                           1
lane faults per run      0 or 1                      0 or 1
=======================  ==========================  ===================================

With a window of 4 and a low half of 8, ESN inference sees every case of the
full design: a packet in the window, ahead of it, ahead by the window or more
(the window clears), wrapping into the next high half, and too old with a high
half that would underflow. Packets that infer an ESN above 15 are discarded by
an ``assume``. The four sequence numbers of the pipeline model reach every one
of these cases within three packets.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - property
     - how it is checked
     - models
   * - no ESN of an SA accepted twice between inits
     - after a PASS the verifier may watch that SA and ESN, and a second PASS before an init of the SA fails
     - both
   * - commit uses the newest window
     - a reference window per SA, updated in commit order, must equal the window that the commit re-tests
     - both
   * - store matches the commits
     - with no write of an SA in flight, its store equals the reference window
     - both
   * - release order is arrival order
     - each packet carries the number of older unreleased packets, which must be zero at its release
     - both
   * - one cipher job per sequence number
     - no dispatch while an unreleased, dispatched, unflushed packet has the same SA and 32-bit sequence number
     - both
   * - SA init drops what the rule says
     - a packet is released as SA_INIT exactly when an init of its SA was written after its pre-check, and no unflushed packet is a DUPLICATE of a flushed one
     - both
   * - window copies agree
     - the pre-check copy equals the commit copy at every edge
     - pipeline
   * - no deadlock
     - no state without a rule to fire, unless drained with every budget spent
     - messages
   * - release progress
     - with no lane job out, a release at least every Cw + 6 cycles (11 at B = 2)
     - pipeline
   * - full rate
     - a complete head or a waiting init is never refused a start by the admission test, and an init waits at most one cycle
     - pipeline
   * - lane results
     - RESULT_ERROR and RESULT_CONFLICT only after a lane fault, and a result never completes a later packet than its own
     - both

The message model has no cycle other than the idle loop of a drained engine,
because every rule spends a budget or moves a packet forward. Its deadlock check
therefore also shows that every run drains. The release bound in the pipeline
model is tight: a limit of Cw + 5 fails on a single reject accepted in a read
slot, which is released at its Cw 11 cycles after the accept.

What the models leave out
-------------------------

- Core and register resets, the reset sweep, ENABLE, the counters and the
  register clock crossing. An init request reaches the core as one event and is
  acknowledged at its Cw.
- Backpressure on ``dsp_*``, for which the plan gives no stall, and in the
  pipeline model on ``cd_*``. A commit that waits for room at C0 looks the same
  as a head that is not yet complete, and the lane timing covers that. In the
  message model every step can wait.
- The 512-bit datapath. The shift split over C2 and C3 is one step, and any
  advance of 4 or more clears the window.
- The lane echo in the pipeline model, where results carry only the tag. The
  echo check is in the message model.
- Lane latency has no upper bound, and fairness (every job returns) is assumed
  rather than modelled. The pipeline's progress check therefore only counts
  cycles with no lane job out.
- In the message model the pre-check is one step, so the window from P1 to P3
  is only in the pipeline model.
- More than one init, one lane fault or four packets per run, and the full
  sizes (128 entries, eight lanes, 512 SAs). We did not run larger models.
- The pipeline model offers four low sequence numbers, not eight, because all
  eight took 12.9 million states and 221 s for three packets without the
  progress check.

Runs
----

Each run uses four threads on the 15-core build machine. The run without an
init, or without a fault, is kept separate because the init and the lane
fault together multiply the states by about 150.

======================  =====================================  ============  ========  ============
run                     settings                               states        seconds   result
======================  =====================================  ============  ========  ============
messages                4 packets, 1 init                      25,049,955    121-145   no error
messages_lanes          3 packets, 1 init, 1 lane fault        11,436,484    67-68     no error
pipeline                B = 2, 3 packets, 1 init               1,774,903     22        no error
pipeline_four           B = 2, 4 packets                       2,001,237     25-29     no error
pipeline_lanes          B = 2, 3 packets, 1 lane fault         1,748,567     19-25     no error
pipeline_b3             B = 3, Cw = C7, 3 packets, 1 init      3,244,311     38-46     no error
pipeline_b4             B = 4, Cw = C9, 3 packets, 1 init      5,551,719     69-76     no error
pipeline_plan_hold      plan's hold, no full-rate check        1,923,347     22-27     no error
pipeline_b1_slow        B = 1, Cw = C5, no full-rate check     1,635,678     19-24     no error
======================  =====================================  ============  ========  ============

The seconds are from two runs of ``run.sh --all``, the slower one on a machine
with a load of about 7.5 from other jobs. The message model took 189 s and
212 s in total and the pipeline model 173 s and 198 s, against the limit of
300 s. The state counts do not change between runs.

Mutants
-------

The constant ``MUTANT`` selects a variant. ``STALE_RESULTS`` and
``BYPASS_ENTRIES = 1`` are run the same way. Each one fails within two seconds.
Cycle 0 is the first cycle of a run and a read slot, so even cycles are read
slots. The verifier searches with four threads, so another run can report
another shortest trace for the same property. The traces below are from one
run.

.. list-table::
   :header-rows: 1
   :widths: 8 37 55

   * - id
     - change
     - counterexample
   * - M1
     - Design review R1. The bypass entry is freed one cycle early (through C5). In the message model the commit ignores results in flight.
     - Pipeline: SA 1 ESN 0 starts C0 in cycle 10 and ESN 1 in cycle 14, with an idle slot between. ESN 0's entry expires after cycle 15, so ESN 1's C2 in cycle 16 uses the window gathered in cycle 14, before the write. The newest-window check fails. With that check removed, a replay of ESN 0 is accepted a second time (four packets).
   * - M2
     - Design review R2. The pending flag is cleared when the result is written.
     - Pipeline: SA 0 seq 0 is dispatched in cycle 7 and its fail returns in cycle 8. A copy accepted in cycle 9 passes P1 in cycle 10 and reaches dispatch in cycle 13, while the first is in C3.
   * - M3
     - Design review R4. The init clears both copies in a spare write slot, with no flush.
     - Pipeline: SA 1 seq 5 has its P1 in cycle 2 and the init clears SA 1 in cycle 3. The packet is released as REPLAY in cycle 11 where SA_INIT is due.
   * - M4
     - The reorder buffer entry is freed at C0 instead of Cw.
     - Pipeline: SA 1 seq 0 fails its ICV and starts C0 in cycle 10. A copy has its P1 in the same cycle, finds the entry already free and the old window, and reaches dispatch in cycle 13.
   * - M5
     - Flushed packets keep their pending flag, and a flushed descriptor in P3 still matches.
     - Pipeline: an init of SA 0 has C0 in cycle 2 and Cw in cycle 7. SA 0 seq 0 has its P1 in cycle 6 and is flushed. Its copy has its P1 in cycle 8, after the init, and is dropped as DUPLICATE.
   * - M6
     - The plan's wording. The entry is held through the C2 of the commit that starts after Cw.
     - Pipeline: an init starts C0 in cycle 4 and a reject in cycle 6. The next complete head is refused in cycle 8, because its C3 would fill the init's entry, which is held to cycle 12.
   * - M7
     - The P1 compare sees only the flags, not the descriptor in P3.
     - Pipeline: two copies of SA 0 seq 0 have their P1 in cycles 4 and 6. The second reaches dispatch in cycle 9 while the first waits for its result.
   * - M8
     - The init flush loses to a P3 flag set in the same cycle.
     - Pipeline: SA 1 seq 0 is in P3 in the init's C0 cycle (12) and keeps its flag while it waits for its result. A copy accepted in the init's Cw cycle (17) is dropped as DUPLICATE at its P1 in cycle 18.
   * - stale
     - A duplicate lane result may arrive after its packet is released (STALE_RESULTS = 1).
     - Messages: SA 1 seq 1 fails its ICV and a lane repeats the fail. The packet is released, two duplicates take the other tags, and a retransmission of seq 1 gets tag 0 and takes the stale result.
   * - B = 1
     - One bypass entry, write in C5.
     - Pipeline: after an init of SA 1 (C0 in cycle 4), a flushed reject of SA 1 is refused its start in cycle 6.

M1 to M5 also fail in the message model, with the same properties. There M1
re-tests against the store while a result is in flight, M3 releases a
waiting packet of the SA as ICV_FAIL after the init, and M4 dispatches a copy
between the commit start and the write.

What the models found
---------------------

- The plan's bypass hold is two cycles longer than needed. An entry can be
  dropped after the C2 of the last commit that read the commit copy before the
  owner's Cw, because the commit that starts in the read slot after Cw reads the
  new data itself. With the plan's hold, B = 2 refuses the third of three
  back-to-back commits (M6). By the admission rule, starts then come in cycles
  t, t+2, t+6, t+8 and so on, two commits every six cycles (283 Mpps, below the
  required 298 Mpps). It is still safe (pipeline_plan_hold).
- An SA init must take the pending flags of the packets that it flushes, at
  once, and must win over a P3 flag set in its C0 cycle. The P3 compare must
  ignore a flushed descriptor. Otherwise a fresh packet after the init is
  dropped as DUPLICATE of a packet from before the init (M5, M8). Neither the
  plan nor the interface specification says this yet.
- The lane echo cannot tell a late duplicate result from the result for a
  later packet that reuses the tag with the same SA and sequence number (stale).
  In the counterexample a retransmission after an ICV fail takes the stale
  fail. After an SA init the same path could give a stale pass to a new
  packet.
- With B = 1 the admission refuses every back-to-back pair, whatever the SAs
  and dispositions, so every stream runs at one commit per four cycles, not only
  commits on one SA.
- The review's faults R1, R2 and R4 and the entry freed at C0 each fail both
  models. With the design's hold, B = 2, 3 and 4 never refuse a start, and an
  init never waits more than one cycle.

Decisions for the specification
-------------------------------

These are the choices that the models had to make. Each is a rule of the
design that the specification should state.

1. A bypass entry is filled at its owner's C3 and may be taken by a C2 from
   the owner's C4 through C(2B+2). It is free from C(2B+3).
2. Every commit takes the next bypass entry in round-robin order at its C3,
   SA inits and commits that write no window included. A commit that writes no
   window leaves the entry invalid.
3. A commit or init starts at C0 only if the entry that its C3 will fill
   (the fill pointer, plus one if a commit is in C2) has its last use no later
   than that C3. For B of 2 or more this never refuses a start.
4. C2 takes the most recently filled valid entry of the same SA, otherwise the
   data gathered at C0.
5. A macro read in the read slot after a write slot returns the written data.
   The wrapper must keep this.
6. The P1 pending compare uses the flags as registered at the start of the
   cycle and compares directly with the descriptor in P3 in the same cycle.
   A flag set in P3 is seen from the next read slot.
7. The pending flag is set at the end of P3 on a pass of a packet that is not
   flushed, and cleared at the packet's own Cw for every disposition. A lane
   result never clears it.
8. An SA init enters C0 in the next read slot ahead of the packet commit and
   passes the same admission test. It waits at most one cycle.
9. The init flushes, at its C0, every entry of its SA that has not started its
   commit (P1 to P4 included), and every P1 of its SA from its C0 to its Cw.
   A flushed entry loses its pending flag in that cycle, a P3 in the same cycle
   does not set it, and the P3 compare ignores flushed descriptors.
10. A flushed packet keeps its pre-check verdict for dispatch (a pass is still
    dispatched), waits for its lane result, passes C0 to Cw in order and is
    released as SA_INIT without window access, rejects included.
11. A reject is complete at P3, and its commit can start in the read slot after
    its P4.
12. An entry is freed at its Cw, and "full" is judged on the free pointer. The
    P1 in the next read slot can allocate it.
13. Lane results are registered in the cycle that they arrive, and checked and
    written in the next cycle. The check of a result sees every earlier result.
    Two results for one tag in one capture complete a waiting entry as
    RESULT_CONFLICT, whatever their echoes and verdicts. Any other result for an
    entry that is not waiting, or with a wrong echo, is dropped and sets
    RESULT_ERROR.
14. A lane returns at most one result per dispatch and none after the packet is
    released, or the dispatch and result words carry a tag generation bit. One
    of the two must be chosen, because the echo alone does not protect a reused
    tag.
15. The pending compare uses the full 32-bit sequence number, so two packets
    of one SA that are 2^32 apart count as duplicates.
16. With B = 1, every commit runs at one per four cycles.

Bench cases
-----------

- bench case: two passing packets of one SA (seq N, then N+1) whose commits
  start at C0 = t and t+4, with no commit at t+2, then a copy of seq N: the
  copy is released REPLAY (M1).
- bench case: packet A dispatched and its lane result (fail, and in a second
  run pass) returned while A is not yet committed (an older head still
  waiting), then a copy of A: DUPLICATE with no dispatch (M2).
- bench case: a descriptor of SA s accepted one or two cycles before an SA_INIT
  write for s: released as SA_INIT, and a later seq 1 of s passes (M3).
- bench case: packet A of SA s committing (any disposition) and a copy of A
  whose P1 falls between A's C0 and Cw: DUPLICATE with no dispatch (M4).
- bench case: an SA init of s whose C0 falls while seq q of s is in P1 or P3,
  with its lane result held past the init's Cw, then seq q of s in the first
  read slot after the init's Cw: PASS and dispatched (M5, M8).
- bench case: three complete heads back to back on SAs x, y, z, on x, x, x, on
  x, y, x and right behind an SA init: a commit starts in every read slot,
  ``cycles_per_commit`` 2.0 (M6).
- bench case: two copies of one descriptor accepted two cycles apart: the
  second is DUPLICATE and only one dispatch is made (M7).
- bench case: a lane repeats the result of a failed packet after its release,
  and a retransmission with the same SA and seq gets the same tag: the outcome
  the specification gives under decision 14 (stale).
- bench case: an SA_INIT write during full-rate commits: the init takes the
  next read slot and the packet commit the slot after (decision 8).
- bench case: a single reject accepted in a read slot with the engine idle:
  released at its Cw, 11 cycles after the accept (release progress).
