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

Release order, the dispatch word, counters and flags are checked exactly. The
commit disposition is exact too, because commits happen in release order and
the model's committed window at each commit is known. The pre-check may read a
window that a commit in flight is about to change, so its verdict is accepted
if some window state that the read could have seen gives it. That range starts
at the releases on ``cd_*`` before acceptance and ends at the commits whose
lane result had returned before the read. Around an SA init the packets of the
SA must fall into three runs in acceptance order (old window, SA_INIT, new
window), with the boundaries free only where the interface leaves them free.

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
                       and overflow of the high half from deposited tops
test=lanes             out-of-order results, all eight lanes in one cycle, tag
                       conflicts in every lane pair, echo mismatch, stale tags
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
                       init write, ROB entry reuse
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

From run function_v, ``signoff run signoff/rpl_engine.toml --only
lock,design,bench,coverage,mutants --out build/signoff/function_v -j 4``:

==============================  =================  =========
Figure                          Result             Bar
==============================  =================  =========
bench runs                      12 of 12 pass      all
RTL simulation, all runs        7.6 s              40 s
cycles_per_commit               2.0                2.0
precheck_latency_cycles         5                  6
lines covered                   99.7% (390/391)    90%
branches covered                99.3% (138/139)    90%
mutants caught, all modules     29 of 30           26 of 30
mutants caught, control logic   19 of 20           14 of 20
==============================  =================  =========

One more mutant of the first draw was proved equivalent and replaced. The
line and branch not covered are the default arm of the register port's state
machine, which only its three unused state codes would reach. Outside sign-off,
``make formal`` passes and ``make whitebox`` gives BENCH PASS.

Survivors
---------

Each survivor was read and is listed with its reason. None of them is answered
by a change of the design.

* Mutant 7 inverts bit 0 of the REPLAY_LO address in the snapshot load
  (``rpl_reg_port``), so a REPLAY_HI read loads the snapshot and a REPLAY_LO
  read does not. It shows only once the high word has changed, after 2^32
  counted replays, so no sign-off run can catch it. The counter carry run of
  ``make whitebox`` does. On a copy of the RTL with that bit inverted it fails
  with "REPLAY_HI without a new LO read: register 0x001c read 0x00000001,
  expected 0x00000000".
* Mutant 108 holds one slot compare of the release queue's read-out at 1 in
  ``rpl_commit``. It changes ``cd_data`` only when the head index is 3, which
  the release queue proof shows can never happen, so the mutant is equivalent.
  The sign-off command's own proof does not finish within its minute on the
  whole design, so it still counts as a survivor there.

Mutant 9 (the high descriptor macro's write enable held at 1), a survivor
before, is now caught by the descriptor slot check in ``test=same_sa``.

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
  counter carry run above.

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
====================================  ===============================================  ==============================================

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
