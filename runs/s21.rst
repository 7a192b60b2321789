s21: the 1 GHz configuration of release 2.2, recorded
=====================================================

``signoff run signoff/rpl_engine_eco_1ghz.toml --record -j 3`` in the clean
clone of s20, on the same layout (DEF 7699cb3d...), started at 08:59 and
ended at 11:09. A first start beside the 850 MHz run was stopped at 08:49 when
free memory fell to 1 GB::

  PASS  frozen       5 of 5 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 140 of the die's 696 windows; --seed draws others
        note: 105730 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  faults       4 of 4 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rpl_engine_eco_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record

======================== ============== ==============
figure                   2.1 (s17)      2.2 (s21)
======================== ============== ==============
setup, func, SS          +68.4 ps       +6.6 ps
hold, func, FF           +14.5 ps       +14.5 ps
setup, shift, SS         +191.6 ps      +191.5 ps
power                    143.7 mW       143.7 mW
IR drop                  1.86%          1.86%
mutants, all / control   28 of 30 / 19  29 of 30 / 19
                         of 20          of 20
======================== ============== ==============

The worst setup path is the new compare into the C1 clock gate's enable (run
e02 gives it), 13.4 ps short of the closure's 20 ps aim; 2.1's worst path,
the lane decode into ``u_ingress.result_write[2]`` at +68.4 ps, is unchanged.
Mutant 22 of the 1 GHz draw is now caught by the main bench (v03). Mutants 7
and 108 survive as before. The default DRC draw covers the same 140 windows as
on 2.1, 43 of the 92 windows that the changed nets cross.
