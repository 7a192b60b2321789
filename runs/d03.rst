d03: DRC draws on the 2.1 layout
================================

The sign-off command runs its DRC deck on 140 of the die's 696 windows in a
run. On r17 the default draw ran inside both release runs (s16, s17), and a
seeded draw ran on its own on the development build of the same layout (DEF
463d206f...): ``signoff run signoff/rpl_engine.toml --only drc --seed 5 --out
build/signoff/drc_seed5 -j 8``. All three passed::

  PASS  drc          3 of 3 items passed, 3442 s      (s16, default draw)
  PASS  drc          3 of 3 items passed, 3555 s      (s17, default draw)
  PASS  drc          3 of 3 items passed, 1501 s      (seed 5)
        note: the deck ran on 140 of the die's 696 windows; --seed draws others
        note: 107552 markers lie in 13 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` read the windows from each run's clips::

  DRC windows: .../rpl_engine/drc: 140 windows, 140 new, 140 of 696 (20.1%) so far
  DRC windows: .../rpl_engine_1ghz/drc: 140 windows, 0 new, 140 of 696 (20.1%) so far
  DRC windows: build/signoff/drc_seed5/drc: 140 windows, 67 new, 207 of 696 (29.7%) so far

So 207 of 696 windows (29.7%) have a verdict on 2.1, all clean, and 489 have
none; on 2.0 the same two draws covered 213. The two default draws pick the
same windows. The seeded draw was stopped once by hand at 02:14 for memory,
while a release run and a record run were going, and run again from the
start. The window lists are in ``runs/d03_windows.json``. No own DRC stands in
for the rest; the windows over the SRAM macros are rarely drawn.

Not identified: the 13th unjudged rule, which 2.0 (12 rules) did not break.
