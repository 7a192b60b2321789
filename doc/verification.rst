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
                       2^31, in-window commits, ESN wrap, fresh SA, underflow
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

Figures
-------

From ``signoff run --only lock,design,bench,coverage,mutants`` (the CI run):

==============================  =================  =========
Figure                          Result             Bar
==============================  =================  =========
bench runs                      12 of 12 pass      all
cycles_per_commit               2.0                2.0
precheck_latency_cycles         5                  6
lines covered                   99.7%              90%
branches covered                99.3%              90%
mutants caught, all modules     28 of 30           26 of 30
mutants caught, control logic   19 of 20           14 of 20
==============================  =================  =========

Survivors
---------

Each survivor was read and is listed with its reason. None of them is answered
by a change of the design.

* The release queue's read-out default arm (``rpl_commit``) is reached only by
  a slot index of 3, which a queue of three slots at B = 2 never holds. No
  output can change, but the proof did not finish on a design of this size.
* The REPLAY_LO address compare with one constant bit inverted makes a
  REPLAY_HI read load the snapshot. This only shows once the counter's high
  word is non-zero, which needs 2^32 counted replays, far beyond a bench run.
* The ROB descriptor's high macro with its write enable stuck at 1 turns each
  commit read into a read and write of the same word. Our macro model returns
  the old word, and the tag's next P4 write always comes before its next
  commit read, so no port can see it.

Other checks
------------

* ``make xcheck`` runs a short four-state simulation and fails if any
  handshake output, or the data of a valid one, is unknown once reset has
  acted. It was seen to fail on a copy with an undriven ``dsp_valid``.
* ``make model`` runs the protocol models (see the Protocol models note).
* ``make equiv-placed`` proves the placed netlist equal to the RTL with
  ``scan_en`` held low.

Known weaknesses
----------------

* The 64-bit counters' carry into the high word and the HI snapshot are only
  seen as zero in simulation, and the ESN high-half overflow rule is not
  reached.
* A counter read in the same cycle as an increment, and lane results at the
  two edges that end a core reset, are checked only within the bounds that the
  interface allows, not exactly.
* The ESN high half of a dispatched packet that an SA init later flushes, and
  the pending state of flushed packets, are checked loosely.
* The read data of a read overtaken by a core reset is not checked, since the
  interface leaves it undefined.
* The bench applies its inputs at the falling clock edge. Driven at the rising
  edge, Verilator missed lane results that the four-state simulator took, which points to an
  ordering race around the clock gates in Verilator's scheduling.
