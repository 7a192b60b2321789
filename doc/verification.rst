Verification
============

The engine is verified at the ports by one self-checking testbench, written
from the interface and the specification rather than from the RTL. A reference
model (``model/rpl_model_pkg.sv``) follows every descriptor from acceptance to
release. Eight modelled lanes return results at random latencies, with the ICV
verdict chosen per packet by the bench. The same bench runs on the RTL in
Verilator and in our four-state simulator, and the sign-off command runs it on the synthesised and
final netlists as well.

How the model judges a packet
-----------------------------

Release order, the dispatch word, counters and flags are checked exactly, and
so is the dispatched bit of every release, which must be 1 exactly when the
packet was seen on ``dsp_*``. The one exception is the lane fault of the
interface's Where requests meet: the model takes a word held on ``dsp_*`` by a
low ``dsp_ready`` as proof that its entry waits, so a conflict on its tag
completes it, and the packet must then be released with the bit at 1 and
dispatched next, after its release. The commit disposition is exact too, because
commits happen in release order and the model's committed window at each
commit is known. The pre-check may read a window that a commit in flight is
about to change, so its verdict is accepted if some window state that the read
could have seen gives it. That range starts at the releases on ``cd_*`` before
acceptance and ends at the commits whose lane result had returned before the
read. Around an SA init the packets of the SA must fall into three runs in
acceptance order (old window, SA_INIT, new window), with the boundaries free
only where the interface leaves them free.

Runs
----

=====================  =========================================================
Run                    What it checks
=====================  =========================================================
test=workload          sustained mixed traffic at full rate, random lane latency
                       and verdicts, some replays; prints cycles_per_commit and
                       precheck_latency_cycles, and gives the power activity
test=same_sa           back-to-back commits on one SA; prints cycles_per_commit
test=window            window edges after advances of 511, 512, 513, 600 and
                       2^31, in-window commits, ESN wrap, fresh SA, underflow,
                       overflow of the high half from deposited tops, and every
                       window bit of both copies in both banks
test=lanes             out-of-order results, all eight lanes in one cycle, tag
                       conflicts in every lane pair, echo mismatch on each
                       lane, stale tags
test=backpressure      dsp_ready and cd_ready held and toggled, ROB full, drain
test=resets            each reset alone in mid-traffic and in every phase of a
                       register access, both together, minimum lengths, first
                       access after each reset, outputs change only at edges
test=registers         every register, sticky flags, counter snapshots, SA init
                       under full-rate same-SA traffic
test=commit_patterns   x,y,x and x,x,x and x,y,x,y at full rate with replays,
                       bank-bit SA pairs, replay of a completed but uncommitted
                       packet
test=review_cases      the second-review cases: SA init against a packet in P0,
                       ENABLE after a core reset, register reset during an SA
                       init write, ROB entry reuse; SA inits on either side of
                       a packet's P3 with the dispatched bit, the port stall
                       cases of the protocol models M11 and M12, a reject
                       flushed behind a waiting head, and a lane conflict on
                       a queued word
test=mixed (2 seeds)   everything at once: ready toggling, gaps, forged ICVs,
                       SA inits, bad lane results, ENABLE toggles
=====================  =========================================================

White-box steps
---------------

The bench drives and reads only the ports, apart from the steps below. Each
reaches state that no run of a few seconds can build up through the ports.

* Top deposit. The overflow rule of the ESN inference needs a top whose high
  half is 0xFFFFFFFF, which takes 2^32 commits to reach, and SA_INIT only sets
  top 0. ``test=window`` therefore writes the top word of an unused SA straight
  into the top macros' model, through the package in ``tb/rpl_backdoor_pkg.sv``,
  and gives the same top to both reference models. The deposit goes into all
  four top macros, so the SA of the other bank that shares the word (SA + 256)
  takes the same top, and the references follow. The cases then reach the rule
  from both sides (sequence numbers just below and at Tl - 511, for tops
  0xFFFFFFFF_00001000 and 0xFFFFFFFF_FFFFFF00) and the largest ESN,
  0xFFFFFFFF_FFFFFFFF. The models take deposits only where that package is
  compiled ahead of them, so other benches that use the models are unchanged.
* Descriptor slot check. The model of the ROB descriptor macros
  (``u_rob.u_desc_lo`` and ``u_rob.u_desc_hi``) asserts that it is written only
  in write slots and read only in read slots, that is in the P4 write slot and
  the C0 read slot. A macro model has no reset, so it takes the slot parity from
  the first access after more than 256 quiet cycles. Every core reset gives such
  a stretch, because no packet enters before the 512-cycle sweep has ended. The
  check runs in every bench run, on the RTL and on the netlists.
* Init write watch. An SA init writes top 0 into both top copies in its Cw.
  The top macro models count such writes to one word that the bench names
  through the same package, and the bench takes the init's Cw from the edge of
  that write. Its C0 lies 2B + 1 cycles earlier, with B = 2 because the bench
  runs the product setting. Nothing else writes a zero top in these cases,
  because their packets carry sequence numbers well above 0.
* Counter carry. ``make whitebox`` builds the bench inside a top of its own
  (``tb/rpl_whitebox_tb.sv``) that deposits the DROP and REPLAY counter flops by
  name, and runs ``+test=counter_carry``. The counters are set 13 counts or
  fewer below a carry into bit 32, into bit 48, the wrap at 2^64, and a carry
  into bit 32 with high words 0x12345677 and 0x89ABCDEE. Replays and ICV fails
  then count across the boundary. Both counters are read as LO then HI and
  compared with the model exactly, before the carry, after it and after each of
  six more releases. Two HI reads after the carry, with no LO read since the one
  before it, must both return the old high word.

The counter run stands outside sign-off for two reasons. The sign-off command's
design check rejects a bench that names anything inside ``dut``, and its mutant
and gate-level runs simulate a flat netlist in which the counter flops have no
such names. The counter flops are not inside a macro model either, so the
package route of the top deposit does not reach them.

SA init and the dispatched bit
------------------------------

Five cases at the end of ``test=review_cases`` aim at the dispatched bit, at
the two planted faults of the protocol models that show only under a port
stall, and at two findings of the review of release 1.1.

* Dispatch boundary. In each of 16 rounds an SA init is written for a fresh
  SA, and one packet of that SA is sent a round-dependent number of cycles
  after ``reg_req`` rises. From the packet's acceptance edge the bench places
  its P1 in the first read slot that follows, as the specification defines the
  pipeline, and its P3 two cycles later. With the init's C0 from the write
  watch it checks each round against the table of the specification's SA init
  section. C0 at P3 or earlier, with P1 by Cw, must give SA_INIT, no dispatch
  and bit 0. C0 two or more cycles after P3 must give SA_INIT after a dispatch,
  with bit 1. P1 after Cw must give PASS on the new window. An odd distance
  between C0 and P3 fails, because both are read slots. The case fails unless
  C0 fell on P3 and on P3 + 2 at least once. In run v11_function_r2 the rounds
  gave distances from +4 to -12, with 0 twice and +2 three times. The packet
  is never marked in P4 itself, because C0 is always a read slot, so P3 + 2 is
  the first cycle after P3 in which a marking can happen.
* Queued dispatch words (M11). With ``dsp_ready`` low, two packets of SA 220
  pass pre-check and wait in the dispatch queue, and the bench checks that the
  first one's word is on ``dsp_*``. The SA init is written and acknowledged
  while ``dsp_ready`` stays low. Both packets must then be dispatched after
  the acknowledge and released as SA_INIT with bit 1 once their results are
  back, and new copies of both sequence numbers must pass.
* Copy behind a held release (M12). With ``cd_ready`` low, packet X of SA 221
  fails its ICV, commits and waits on ``cd_*``. A copy of X is accepted two or
  more cycles after ``cd_valid`` was seen with X, so after X's Cw, and while X
  is still held. X must be ICV_FAIL with bit 1, and the copy DUPLICATE, never
  dispatched, with bit 0. With an ICV pass the copy would be REPLAY either way,
  so only the fail tells the two flag rules apart.
* Reject behind a waiting head. SA 222 seq 10 commits PASS. A packet of SA 223
  is dispatched with its result held, so it blocks the head. Behind it come
  SA 222 seq 20 (passes), seq 10 (REPLAY) and a copy of seq 20 (DUPLICATE),
  then SA 223 seq 2. Once that last packet is dispatched, every verdict of SA
  222 is in place, and the SA init of SA 222 is written before the head's
  result is let go. Seq 20 must leave as SA_INIT with bit 1, and the REPLAY
  and the DUPLICATE as SA_INIT, never dispatched, with bit 0.
* Conflict on a queued word. With ``dsp_ready`` low, SA 224 seq 30 passes the
  pre-check and its word waits on ``dsp_*``. Two lanes return its tag in one
  cycle, one with a wrong SA echo and one with a wrong sequence echo. With
  ``dsp_ready`` still low the packet must leave as RESULT_CONFLICT with bit 1
  while its word is still on ``dsp_*``, STATUS must read RESULT_CONFLICT set
  and RESULT_ERROR clear, and the word must be transferred after the release
  once ``dsp_ready`` rises. This pins the behaviour as built. Its lane result
  is taken off the bench's lanes, and a new copy of seq 30 must pass.

Release queue proof
-------------------

The release queue of ``rpl_commit`` has B + 1 slots, three at B = 2, held by
2-bit head and tail indexes. ``make formal`` proves with SymbiYosys (abc pdr,
witnesses through z3) on ``rpl_commit`` alone, at B = 2, that neither index
ever leaves 0 to 2 once a reset cycle has passed. Every input is free after
that cycle, the clock included, since the clock gates' latches need the
multiclock mode. The proof takes about 2 s. The read-out's default arm, where
no slot matches the head, is therefore never reached.

The planted task of the same file asserts instead that the head never reaches
2. We ran it once and it failed at step 17 with a counterexample, as it must.
The proof itself also fails, at step 17, on a copy of ``rpl_commit`` whose head
index wraps after 3 instead of 2.

Input timing
------------

The bench computes its inputs at the rising edge and applies them at the
falling edge. We drove them at the rising edge again, on the bench and on a
two-flop test (a plain flop, and one behind our clock gate model with its
enable on the same input), to see whether the clock gate model was at fault.

================================  ===============  ===============  ===============
How the input is assigned         Verilator 5.046  Verilator 5.046  Icarus 13,
                                  plain flop       gated flop       both flops
================================  ===============  ===============  ===============
blocking, at the rising edge      same edge        next edge        next edge
non-blocking, at the rising edge  same edge        next edge        next edge
blocking, at the falling edge     next edge        next edge        next edge
================================  ===============  ===============  ===============

Verilator takes an input that a process woken by the rising edge assigns at
that same edge, with ``=`` and with ``<=`` alike, while a gated flop waits for
the next edge, because its enable was still low during the low phase before.
A one-cycle lane result then reaches the valid flop but not the gated data
capture. This is how Verilator schedules processes that wait on an edge
(Verilator issue 5210, "Non-blocking assignments after @(posedge clk) delay
don't behave as expected", still open). The plain flop shows it with no clock
gate involved, and the clock gate model that the sign-off command builds from
the Liberty file behaves as ours. With the gate's enable held high instead,
Icarus too takes a blocking assignment at the same edge for the gated flop,
which is the usual race of a derived clock. Our model behaves as the cell
does, so it was not changed.

In the full bench, with only the lane inputs moved to the rising edge, results
are lost with ``=`` and ``<=`` alike. ``test=lanes`` ends with 31 packets in
flight and no result outstanding, and ``test=same_sa`` never releases its last
packet. With every input moved, the engine takes descriptors one edge before
the bench counts them (``test=lanes``, 2,264 errors). The bench keeps
falling-edge driving, which gives the same timing in every simulator and on
the netlists.

Figures
-------

From run v11_function_r2, ``signoff run signoff/rpl_engine.toml --only
lock,design,bench,coverage,mutants --out build/signoff/v11_function_r2 -j 6``,
on the RTL with the dispatched bit (ID 0x52504C02) and the bench before the two
cases of the release 1.1 review:

==============================  =================  =========
Figure                          Result             Bar
==============================  =================  =========
bench runs                      12 of 12 pass      all
RTL simulation, all runs        8.9 s              40 s
cycles_per_commit               2.0                2.0
precheck_latency_cycles         5                  6
lines covered                   99.7% (397/398)    90%
branches covered                99.3% (138/139)    90%
mutants caught, all modules     29 of 30           26 of 30
mutants caught, control logic   19 of 20           14 of 20
==============================  =================  =========

One more mutant of this draw was proved equivalent and replaced. The line and
branch not covered are the default arm of the register port's state machine,
which only its three unused state codes would reach. Outside sign-off,
``make xcheck`` and ``make formal`` pass, and the white-box
``test=counter_carry`` gives BENCH PASS.

Run v11_review_bench, ``signoff run signoff/rpl_engine.toml --only
lock,design,bench,coverage --out build/signoff/v11_review_bench -j 3``, has the
bench with the two cases of the release 1.1 review and the model's rule for a
held word. It reports:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  bench        16 of 16 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 182 s
   figures: bench_cycles_per_commit=2 bench_precheck_latency_cycles=5
   SIGNOFF PARTIAL rpl_engine (not signed off): 4 passed; not run: mutants, ...

All 12 bench runs give BENCH PASS, lines are 99.7% (397 of 398) and branches
99.3% (138 of 139), with the same line and branch uncovered as above. PARTIAL
only says that the other groups were not asked for. The mutants were not run
again on this bench, so the mutant figures below are from the bench before
these two cases.

We ran two more draws, each with ``signoff run signoff/rpl_engine.toml --only
mutants --seed N --out build/signoff/v11_mutants_sN -j 3``, side by side. Their
survivors got better tests, and both draws were run again on the new bench
(out folders ending in ``_r2``). The default draw was run before and after
these tests (v11_function and v11_function_r2) with the same result.

==========  ======================  ==============  ==============  ===============
draw        run                     all modules     control logic   survivors
==========  ======================  ==============  ==============  ===============
default     v11_function            29 of 30        19 of 20        7, 108
default     v11_function_r2         29 of 30        19 of 20        7, 108
seed 11     v11_mutants_s11         28 of 30        18 of 20        4, 24, 96, 109
seed 11     v11_mutants_s11_r2      29 of 30        19 of 20        4, 109
seed 23     v11_mutants_s23         28 of 30        20 of 20        13, 23
seed 23     v11_mutants_s23_r2      29 of 30        20 of 20        23
==========  ======================  ==============  ==============  ===============

In the seed 23 draw one mutant of each group was set aside by the command's
rule for macro pins and redrawn. Two mutants of that draw fall on the new
logic, and both were caught: the PASS compare of the dispatched bit held at 1
(mutant 1) and the bit held at 0 in the C4 stage (mutant 16).

Survivors
---------

Each survivor was read and is listed with its reason. None of them is answered
by a change of the design.

* Mutant 7 of the default draw inverts bit 0 of the REPLAY_LO address in the
  snapshot load (``rpl_reg_port``), so a REPLAY_HI read loads the snapshot and
  a REPLAY_LO read does not. It shows only once the high word has changed,
  after 2^32 counted replays, so no sign-off run can catch it. The counter
  carry run of ``make whitebox`` does. On a copy of the RTL with that bit
  inverted it fails with "REPLAY_HI without a new LO read: register 0x001c
  read 0x00000001, expected 0x00000000".
* Mutant 108 of the default draw holds one slot compare of the release queue's
  read-out at 1 in ``rpl_commit``. It changes ``cd_data`` only when the head
  index is 3, which the release queue proof shows can never happen, so the
  mutant is equivalent. The sign-off command's own proof does not finish
  within its minute on the whole design, so it still counts as a survivor.
* Mutant 24 of seed 11 holds the clash term of lane 0 at 1 in the refusal of
  ``rpl_result_ingress``, so a single result on lane 0 with a wrong echo for a
  waiting entry no longer sets RESULT_ERROR. The echo cases used lanes 3 and 5
  only. ``test=lanes`` now sends a wrong echo on each of the eight lanes in
  turn and catches it.
* Mutant 96 of seed 11 makes the dispatch queue's credit need an empty queue.
  A descriptor that arrives while one word waits behind a low ``dsp_ready``
  then stays in P0. The queued words case now sends its second packet after a
  gap, so that it enters P1 with one word queued, and catches it (the init
  flushes the held packet in P0, which is then released undispatched).
* Mutant 13 of seed 23 holds write data bit 65 of the commit copy's bank 1
  slice 2 macro at 0. A lost commit copy bit shows only when a later commit
  reads it back from the macro rather than from a bypass entry and writes it
  into the pre-check copy. ``test=window`` now takes every window bit of one SA
  in each bank, in both parities, through such a read-back and catches it.
* Mutant 23 of seed 23 holds bit 25 of the DROP counter at 0 in the flag that
  steps bits 63 to 48, so the carry into bit 48 is lost. It needs 2^48
  counted drops, so no sign-off run can catch it. The counter carry run of
  ``make whitebox`` crosses that carry and catches it on a copy of the RTL
  ("after the carry: drop counter reads 5, model 281474976710661").
* Mutant 4 of seed 11 removes the core reset from the REPLAY snapshot. The
  snapshot's clock gate is still open during reset, so the snapshot then
  loads the counter's high word, which the same reset clears at its first
  edge. Every core reset of the interface's minimum length gives at least two
  edges of internal reset, so the snapshot is 0 after it in either case. The
  mutant differs only after a reset of one internal edge, which the interface
  excludes, and no test can catch it. We added a white-box step all the same:
  after the counter carries, a core reset must leave both HI snapshots at 0.
  It fails on a copy whose snapshot has neither the reset nor the open gate,
  and passes with mutant 4, as argued.
* Mutant 109 of seed 11 inverts the bypass entry index in C3 of
  ``rpl_commit``. Every later use of the index (the entry load, the valid
  flags, the C1 search of the C3 fill and the Cw write select) takes it from
  that register, and nothing else reads the index before it. At B = 2 the
  mutant is therefore the same machine with the two bypass entries swapped,
  which have the same logic and the same reset state. It is equivalent by
  this argument, which is not a proof. The command's proof did not finish.

Mutant 9 of an earlier draw (the high descriptor macro's write enable held at
1) is caught by the descriptor slot check in ``test=same_sa``.

Other checks
------------

* ``make xcheck`` runs a short four-state simulation and fails if any
  handshake output, or the data of a valid one, is unknown once reset has
  acted. It was seen to fail on a copy with an undriven ``dsp_valid``.
* ``make model`` runs the protocol models (see the Protocol models section of
  the specification).
* ``make equiv-placed`` proves the placed netlist equal to the RTL with
  ``scan_en`` held low.
* ``make formal`` and ``make whitebox`` run the release queue proof and the
  counter carry run above. The counter carry run also checks that a core reset
  clears both HI snapshots after the LO reads have loaded them.

Each new check was seen to fail once on a bad input:

====================================  ===============================================  ==============================================
Check                                 Bad input                                        Result
====================================  ===============================================  ==============================================
descriptor slot check                 ``u_desc_hi`` write enable tied to 1             every run stops at the first commit read,
                                                                                       "write of word 0 in a read slot"
ESN overflow cases                    overflow term removed from the P3 range flag     ``test=window`` fails, the packets are
                                                                                       released as LATE_REPLAY instead of REPLAY
counter carry run                     REPLAY_LO snapshot compare, bit 0 inverted       fails, HI reads 1 where the snapshot holds 0
release queue proof                   planted assertion that the head never reaches 2  FAIL at step 17 with a counterexample
release queue proof                   head index that wraps after 3                    FAIL at step 17 with a counterexample
dispatched bit, every release         1.0 RTL (bit 12 tied to 0, ID 0x52504C01),       every run fails, "released as PASS with
                                      from a copy outside the repository               dispatched bit 0, but it was dispatched", and
                                                                                       the ID reads 0x52504c01
dispatch boundary case                SA_INIT from P4 also taken as dispatched         "init with C0 - P3 = 0: released as SA_INIT,
                                                                                       dispatched 0, bit 1"
dispatch boundary case                P3 ignores an init that starts in its cycle      "init with C0 - P3 = 0: released as SA_INIT,
                                                                                       dispatched 1, bit 1, expected ... not
                                                                                       dispatched, bit 0"
queued words case (M11)               init empties the dispatch queue when its head    "dsp_data or dsp_valid changed while
                                      word is of the init's SA                         dsp_ready was low", both packets "never
                                                                                       released", watchdog
queued words case (M11)               queue credit only when the queue is empty        second packet "released as SA_INIT,
                                      (mutant 96 of seed 11)                           dispatched 0 ... bit 0"
held release case (M12)               pending flag cleared when the entry starts its   "released as PASS, the test expects
                                      commit, a stand-in for clearing it at Cw         DUPLICATE", "copy dispatched 1 with bit 1"
reject behind a waiting head          bit 1 expected for the two rejects               "released as SA_INIT, dispatched 0, bit 0,
                                                                                       expected ... bit 0" for both (the message
                                                                                       text was not flipped with the test)
reject behind a waiting head          bit 1 for every flushed entry whose code is not  two MODEL ERRORs "released as SA_INIT with
                                      SA_INIT, in ``rpl_commit``                       dispatched bit 1, but it was never
                                                                                       dispatched", and the case fails for both
conflict on a queued word             bit 0 expected at the release                    "released as RESULT_CONFLICT, bit 1, word
                                                                                       still on dsp_* 1"
echo mismatch on each lane            lane 0 takes a single result with a wrong        "echo mismatch on lane 0: RESULT_ERROR reads
                                      echo (mutant 24 of seed 11)                      0, model expects 1"
every window bit                      commit copy, bank 1 slice 2, write bit 65        SA 337 seq 0x2c0 "released as PASS, the
                                      stuck at 0 (mutant 13 of seed 23)                test expects REPLAY"
counter carry run                     carry flag into bit 48 never set (mutant 23      "after the carry: drop counter reads 5, model
                                      of seed 23)                                      281474976710661"
snapshots after a core reset          REPLAY snapshot without its reset and its        "REPLAY_HI snapshot after a core reset: ...
                                      reset clock enable                               read 0x89abcdef, expected 0x00000000"
====================================  ===============================================  ==============================================

The bad inputs from the dispatched bit on were copies of the RTL or of the
bench in a scratch folder outside the repository, each built with the bench in
Verilator and run with ``test=review_cases`` (the SA init cases),
``test=lanes``, ``test=window`` or the white-box ``test=counter_carry``. The
dispatched bit check was run on the 1.0 RTL with ``test=workload``,
``test=review_cases`` and ``test=registers``. Each copy for the two cases of
the release 1.1 review differed from the repository in one line only, and the
repository itself was not changed for them.

Known weaknesses
----------------

* The counter carry and the HI snapshot are checked only in the white-box run,
  on the RTL in Verilator. Sign-off, the gate-level runs and the mutants see
  the counters' high words only at zero.
* The ESN overflow cases rest on a top that the bench deposits into the macro
  model. The way a real top gets there, through 2^32 epochs of traffic, is
  not simulated.
* The descriptor slot check learns the slot parity from the macro's own
  accesses. A fault that moved every descriptor access of a burst by one cycle
  would pass it, and the window and top macros have no such check.
* The release queue proof covers B = 2 only, the product setting.
* A counter read in the same cycle as an increment, and lane results at the
  two edges that end a core reset, are checked only within the bounds that the
  interface allows, not exactly.
* The ESN high half of a dispatched packet that an SA init later flushes, and
  the pending state of flushed packets, are checked loosely.
* The read data of a read overtaken by a core reset is not checked, since the
  interface leaves it undefined.
* The dispatch boundary case times the init from the white-box write watch
  and takes Cw - C0 as 2B + 1 with B = 2 fixed in the bench, because the
  sign-off bench may not override parameters. At another B the case would
  report wrong distances and fail. The init's C0 cannot be placed directly, so
  the case steps the packet's send time and relies on the register crossing
  to land C0 on P3 and on P3 + 2. It fails if either is missed.
* The held release case was seen to fail on a pending flag cleared at C0, not
  on one cleared at Cw as in M12, because the commit carries no ROB entry
  index to Cw from which such a copy could be built.
* The dispatched bit is checked against ``dsp_*`` only. The bench checks that
  a packet with the bit set has had its result taken before its release, and
  not when its lane output reaches the packet buffer, which the interface
  leaves to the system.
* The model knows only the word on ``dsp_*`` as waiting. A lane fault on a
  word queued behind it, or a single result with a right echo for a queued
  word, is not modelled and would be reported as a mismatch.

Release 2.0
-----------

The bench, the model and the RTL are those of 1.1, and the bench files are
locked. The 1 GHz configuration runs every bench run, the workload and the
mutants with ``core_clk`` at 1.000 ns (``design_1ghz.json``), so ``reg_clk`` is
exactly five core periods there and every crossing is met at one phase. The
850 MHz runs sweep the phase by 296 ps a register cycle.

At 1 GHz the default draw caught 28 of 30 mutants and 19 of 20 of the control
logic (s12). Mutants 7 and 108 survive as in 1.1. Mutant 22, entry 55's
retirement compare with ``free[1]`` held at 0, survived too, though the
850 MHz bench catches it with ``test=registers``. With the mutant the entry
keeps its pending mark after its release until it is allocated again, so a
copy of a packet whose ICV failed is released as DUPLICATE when it comes back
within 127 allocations. The register test meets that only by chance, and at
the 5:1 clock ratio its traffic takes another course.

The extra bench ``tests/bench/rpl_rob_retire_tb.sv`` (top ``rpl_rob_retire_tb``)
tests retirement on purpose. It sends 288 packets in blocks of 32 on SAs 0 to
31, the first eight blocks forged and the last genuine, each block only after
every packet of the one before was released, so each of the 128 entries holds
two forged packets in turn and each copy must pass the pre-check again. It
checks every dispatch word and release, that each entry held exactly two
forged packets, and the drop and replay counters at the end. It passed on the
RTL and failed with nine errors on mutant 22, built both by hand and from the
sign-off command's own mutated netlist, at 1.176 and 1.000 ns (runs by
hand). The sign-off command counts an extra bench for coverage and mutants but
not at a release, and ``--only bench`` does not run it. Under the command, in
a run of the coverage and mutant checks of the 1 GHz configuration on the
same draw (v01), mutant 22 was caught by ``rpl_rob_retire_tb.laps=2``, which
makes 29 of 30; the release bars count the main bench alone (28 of 30). The
extra bench does not kill mutants 7 and 108.

Release 2.2
-----------

Release 2.2 changes the RTL, the bench and the reference model by patches that
``make eco-src`` applies to a copy, since the bench and model files are locked.
The bench checks at every release that a packet with the dispatched bit at 1
was transferred on ``dsp_*`` at an earlier edge, and it fails on the 2.1 RTL.
``test=review_cases`` has the lane faults on a queued word, now expecting the
release after the dispatch, and a stale dispatch word that must not hold the
head; ``test=backpressure`` holds the head under a long ``dsp_ready`` stall
with ``cd_ready`` back-pressure and an SA init of the held packet's SA;
``test=commit_patterns`` retires every entry twice. The reference model takes
a single result with matching echoes on the word held on ``dsp_*`` as it takes
a conflict. The figures, the probes and the survivors are in ``runs/v03.rst``.

The pipeline model has a constant for the release and the invariant that a
packet released with the bit at 1 was dispatched first, which the 2.1 setting
must fail. The crossing bench of the 2.2 settings has a third run at 4.04 core
periods, the only one that meets the acknowledge within a core cycle at 1 GHz.

What stays open: the main bench injects lane faults only on the word shown on
``dsp_*``, so a fault on the second queued word is covered by the pipeline
model alone; the SA init against a held head is in the model only in its
variants, with two packets; the third crossing run clocks ``reg_clk`` faster
than the interface allows; the four-state run and the planted RTL fault of the
2.2 configurations read the 2.1 RTL.
