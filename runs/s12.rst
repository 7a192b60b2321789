s12: the 1 GHz configuration on r15, record renewed
===================================================

``signoff run signoff/rpl_engine_1ghz.toml --record`` in the clean checkout of
4d403b6, whose layout is r15 (DEF ff324e1d...), with ``-j 7``, the first
half of it beside the 850 MHz run that memory stopped (s11). It wrote the
first rows of ``rpl_engine_1ghz`` into ``runs/signoff.csv`` (16 figures), and
every check passed but one::

  ERROR faults       1 of 4 items passed, 35 s
        error wide_m7_straps: the fault's build failed, which is no catch ...
        FileNotFoundError: [Errno 2] No such file or directory: 'build/eco/final.def'
  SIGNOFF FAIL rpl_engine_1ghz (not signed off): 29 passed; failed: faults;
        not applicable: antenna, rebuilt, levels, record

Three planted faults still opened the 1.1 layout in ``build/eco``. They were
moved to ``build/pnr`` and caught 4 of 4 in a run of the faults check alone on
r15 (commit 23129cf). The verdict with the release bars is s15's.

The record is renewed because the layout is new and the grade is new: the
1 GHz rows did not exist, and none of the figures can be compared with 1.1's.

=======================================  ============================
Figure (1 GHz grade, s12)                value
=======================================  ============================
setup, func, SS / TT / FF                +87.2 / +194.0 / +252.6 ps
hold, func, SS / TT / FF                 +30.5 / +18.2 / +13.5 ps
setup, shift, SS / TT / FF               +157.2 / +400.4 / +535.4 ps
hold, shift, SS / TT / FF                +30.5 / +18.2 / +13.5 ps
bench, workload at 1.000 ns              2.0 cycles per commit, 500 Mpps;
                                         pre-check latency 5 cycles
coverage                                 99.7% lines, 99.3% branches
mutants                                  28 of 30 and 19 of 20 caught
power on the workload                    143.3 mW, 129.5 of it in the
                                         macros (estimate)
IR drop (worst rail)                     1.86%, 13.0 mV
clock latency, skew, slew at TT          330 ps, 37 ps, 35.9 ps
DRC, default draw                        0 markers judged in 140 of
                                         696 windows
synthesised / placed cells               67,486 / 84,061
cell area, utilisation                   12,670.9 um2, 60.2%
frozen (ports, pins, pin order, outline  pass against the rebuilt 1.0
against 1.0)                             layout
=======================================  ============================

One mutant survived that the 850 MHz bench catches (number 22, entry 55's
retirement compare with ``free[1]`` stuck at 0, caught there by
``test=registers``). At 1 GHz the register clock is exactly five core clock
periods, and the same test no longer reaches it. It gets a test of its own in
an extra bench (see the verification note). The other survivors are 1.1's:
number 7, caught by ``make whitebox``, and number 108, proved unreachable by
``make formal``.
