s13: the 850 MHz configuration on r15, record renewed
=====================================================

``signoff run signoff/rpl_engine.toml --record`` in the clean checkout of
06ab9e1, whose layout is r15 (DEF ff324e1d...), alone on the machine but for
light runs, with ``-j 10``. It replaced 1.1's rows of ``rpl_engine`` in
``runs/signoff.csv``. Every check passed but the planted faults, whose builds
still opened ``build/eco`` in that commit (fixed in 23129cf, see s12)::

  PASS  mutants      2 of 2 items passed, 3413 s
  PASS  drc          3 of 3 items passed, 3509 s
  PASS  goals        3 of 3 items passed, 0 s
  ERROR faults       1 of 4 items passed, 24 s
  SIGNOFF FAIL rpl_engine (not signed off): 29 passed; failed: faults;
        not applicable: antenna, rebuilt, levels, record

The record is renewed because the layout is new: setup moved from +68.8 ps
(1.1) to +180.4 ps, and cell area, wire length and the synthesised cells moved
with it.

=======================================  ============================  ============================
Figure (850 MHz grade)                   1.1 (s06)                     2.0 (s13)
=======================================  ============================  ============================
setup, func, SS / TT / FF                +68.8 / +287.6 / +347.5 ps    +180.4 / +282.0 / +340.6 ps
hold, func, SS / TT / FF                 +21.4 / +19.2 / +12.5 ps      +30.5 / +18.2 / +13.5 ps
setup, shift, SS / TT / FF               +285.2 / +552.4 / +699.6 ps   +333.2 / +576.4 / +711.4 ps
bench, workload                          2.0 cycles per commit,        2.0 cycles per commit,
                                         425 Mpps                      425 Mpps
mutants                                  29 of 30, 19 of 20            29 of 30, 19 of 20
power on the workload                    122.6 mW                      122.4 mW
IR drop (worst rail)                     1.59%                         1.59%
clock latency, skew, slew at TT          328 ps, 52 ps, 38 ps          330 ps, 37 ps, 36 ps
synthesised / placed cells               66,722 / 84,405               67,486 / 84,061
cell area, wire length                   12,631.7 um2, 1,413 mm        12,670.9 um2, 1,248 mm
DRC, default draw                        0 in 140 windows              0 in 140 windows
=======================================  ============================  ============================

The worst setup end at 850 MHz is a lane input into its clock gate enable
(``lr6_valid``), no longer the lane decode, because the whole layout was
closed at 1 GHz. Hold is the same in both grades, as it should be.
