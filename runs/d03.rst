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

The lists were first read with a version of ``scripts/drc_windows.py`` that
took one clip of the default draw, over two pre-check window SRAMs, for
window 430, where it lies in window 459. The reader now takes the one window
whose box, widened by the clip margin, touches every wire and via of the clip.
Every marker of the three runs then touches a window of its own run, and the
count of 207 is unchanged.

The thirteenth unjudged rule is LIG.LISD.S.7, and it is not new in 2.1. The
kit's TIELOx1 and TIEHIx1 break it inside the cell, with four markers in each
placed tie cell. On 2.0 the 44 tie cells from synthesis lie at the die's edge,
16 along the south edge and 28 beside the reorder descriptor memories in the
east. The default draw of 2.0 met one of them (window 5) and lists 14 rules in
s12 and s14, while seed 5 (d02) met none and lists 12. Release 2.1 adds a
TIELOx1 and a TIEHIx1 to each of the 34 spare clusters across the die, so every
draw now meets some of them:

==============  =====  ==================  ====================
draw            rules  tie cells judged    LIG.LISD.S.7 markers
==============  =====  ==================  ====================
2.0 default     14     1                   4
2.0 seed 5      12     0 (inferred)        0 (inferred)
2.1 default     13     23                  92
2.1 seed 5      13     29                  112
==============  =====  ==================  ====================

The fourteenth rule of the 2.0 default draw, V1.S.4, had one marker at a via
onto the reset synchronizer's first flop (65.4, 14.4 um). In 2.1 that flop
lies at (66.9, 1.4 um), in window 6, which no draw of 2.1 has checked.
