s20: the 850 MHz configuration of release 2.2, recorded
=======================================================

A first ``make signoff SIGNOFF_FLAGS="--release --record"`` in a clean clone
of commit 79f47e8 (``build`` a link to an empty folder, the locked files
beside it) rebuilt the 2.1 layout in 17 minutes, checked it against the 2.1
digests (DEF 463d206f..., GDS e15e4202..., both equal), made the change (DEF
7699cb3d..., equal to the development build's), and ran the own checks, which
all passed. Both configurations stopped at once: the sign-off command refuses
``--release`` with ``--record`` ("CI and releases compare figures with the
record; write it in a run of your own"), and without the flag a release run
fails on configurations that have no record yet.

The record was then written in a run of its own, in the same clone on the same
layout: ``signoff run signoff/rpl_engine_eco.toml --record -j 6``, started at
08:34 and ended at 09:58. A run of the 1 GHz configuration beside it was
stopped at 08:49 when free memory fell to 1 GB, and started again alone
(s21)::

  PASS  frozen       5 of 5 items passed, 870 s
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed, 4665 s
        note: the deck ran on 140 of the die's 696 windows; --seed draws others
        note: 105730 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  faults       4 of 4 items passed, 39 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rpl_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check against the rebuilt 2.1 layout, with ``base_layers``,
``ports``, ``pins``, ``pin_order`` and ``outline`` kept, gives cells added,
removed, resized and moved 0 and nets rerouted 89. Figures against 2.1 (s16):

======================== ============== ==============
figure                   2.1 (s16)      2.2 (s20)
======================== ============== ==============
setup, func, SS          +198.9 ps      +182.6 ps
hold, func, SS / TT / FF +27.4 / +20.5  +27.6 / +20.5
                         / +14.5 ps     / +14.5 ps
setup, shift, SS         +367.6 ps      +367.5 ps
power                    122.669 mW     122.703 mW
IR drop                  1.59%          1.59%
clock latency, skew,     317, 47, 35    317, 47, 35
slew (ps)
wire length              1,260,414 um   1,262,958 um
placed cells             83,704         83,704
synthesised cells        67,486         66,664
mutants, all / control   29 of 30 / 19  29 of 30 / 19
                         of 20          of 20
======================== ============== ==============

The synthesised cell count is that of ``files.synth``, the patched RTL's own
synthesis, which the equivalence check compares with the changed netlist; the
layout keeps 2.1's cells. The release run of this configuration follows in
the same clone (s22).
