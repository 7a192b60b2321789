d02: DRC draws on the 2.0 layout
================================

The sign-off command runs its DRC deck on 140 of the die's 696 windows in a
run. Two draws were run on r15: the default one inside the whole 1 GHz run
s12, and ``signoff run signoff/rpl_engine.toml --only drc --seed 5 --out
build/signoff/drc_seed5`` on the same layout (dev build, DEF ff324e1d...). Both
passed::

  PASS  drc          3 of 3 items passed, 4266 s      (s12, default draw)
  PASS  drc          3 of 3 items passed, 4345 s      (seed 5)
        note: the deck ran on 140 of the die's 696 windows; --seed draws others
        note: 104761 markers lie in 12 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` read the windows from each run's clips::

  DRC windows: .../rpl_engine_1ghz/drc: 140 windows, 140 new, 140 of 696 (20.1%) so far
  DRC windows: build/signoff/drc_seed5/drc: 140 windows, 73 new, 213 of 696 (30.6%) so far

So 213 of 696 windows (30.6%) have a verdict on 2.0, both clean, and 483 have
none. As on 1.1 (d01) the draw favours windows with many cells, and the
windows over the SRAM macros are rarely drawn. No own DRC stands in for the
rest. The window lists are in ``runs/d02_windows.json``. The run of seed 5
was stopped once by hand for memory while two whole runs were going (s11) and
run again from the start.
