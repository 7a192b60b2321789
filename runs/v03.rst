v03: the release 2.2 bench, model, coverage and mutants
=======================================================

``make eco-function SIGNOFF_CORES=4`` on the patched copy (``make eco-src``: the
RTL, bench and model patches of ``eco/``), one configuration after the other,
and ``make model``, at commit 4f705dc's content.

================================ ======================= =======================
figure                           850 MHz                 1 GHz
================================ ======================= =======================
lock, design, bench              pass (16 of 16 items)   pass (16 of 16 items)
lines                            99.7% (397 of 398)      99.7% (397 of 398)
branches                         99.3% (138 of 139)      99.3% (138 of 139)
mutants, all (main bench alone)  29 of 30 (96.7%)        29 of 30 (96.7%)
mutants, control logic           19 of 20                19 of 20
RTL simulation, all runs         7.9 s                   10.3 s
================================ ======================= =======================

One mutant of the draw was proved equivalent and replaced. Survivor 7 (the
REPLAY_LO compare) shows only once the replay counter's high word is non-zero;
the white-box counter-carry run on the patched copy passes, and fails with the
mutant planted by hand. Survivor 108 is equivalent: the release slot proof on
the patched commit unit passes, and its planted task fails. Mutant 22, caught
at 1 GHz only by the extra bench in 2.1 (v01), is caught by the main bench now
that ``test=commit_patterns`` retires every entry twice.

New cases and checks
--------------------

* Every release with the dispatched bit at 1 must come at a later edge than the
  packet's ``dsp_*`` transfer, in every run. On the 2.1 RTL with the patched
  bench, five runs fail, for example ``release of SA 224 handle
  0x9f2c360007ac (RESULT_CONFLICT) with the dispatched bit at 1 before its
  dispatch``.
* ``test=review_cases``: a conflict on a queued word and a single result with
  matching echoes on a queued word (the 2.1 counterexample of the pipeline
  model), each with the word in both queue words, must wait for the dispatch;
  a stale dispatch word must not hold the head. A copy of the patched RTL
  without the head pointer's valid term fails only the stale word case (``X
  released 0 within 60 cycles of its result``). With the valid terms forced to
  1 every run hangs at its first packet.
* ``test=backpressure``: a held head under a long ``dsp_ready`` stall with
  ``cd_ready`` back-pressure in it. 128 packets in flight, ``pd_ready`` low,
  other results still taken; an SA_INIT write of the held packet's SA is
  acknowledged after 5 ``reg_clk`` edges (bound 9), and the packet leaves as
  SA_INIT with the bit at 1 after its dispatch; everything drains in order.
* ``test=registers`` compares the ID with the literal 0x52504C03.
* Ten mutants planted by hand on the new logic (no valid terms, each valid term
  dropped, one word only, the tag compare on six bits, a head pointer bit
  stuck) were each caught at both grades, by a scratch runner with the
  simulator's options, not by the sign-off command.

Pipeline model
--------------

``make model``: the pipeline model has a constant for the release. With 2.2 it
passes the new invariant (a packet released with the bit at 1 was dispatched
first) in six settings, one with a lane fault and a ``dsp_ready`` stall. The
2.1 setting ``pipeline_release21`` must fail exactly that invariant, and does
(1,753,679 states, 23 s); a copy set to 2.2 there makes ``make model`` fail.
The model also holds, at its size, that a queued tag of the head is always in
the queue's first word, the unproven condition of the one-word compare. The
pipeline runs used 261 to 278 s of their 300 s budget.

Register crossings at 1 GHz
---------------------------

No ``reg_clk`` within 200 MHz and 1% catches the acknowledge less than a core
cycle after it changes at 1 GHz. The 2.2 settings add a third run of the
crossing bench with ``reg_clk`` at 4.04 core periods, which stands in for a
request synchroniser that loses an edge and is faster than the interface's
200 MHz, and the bench fails unless every tenth of the core cycle is seen as
the acknowledge's age. A copy of the register port with a late read data
register now fails at 1 GHz (65 errors) as at 850 MHz; the real RTL passes
both. The 2.1 settings keep the two runs of v02.
