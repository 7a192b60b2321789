d04: DRC draws on the 2.2 layout
================================

The sign-off command runs its DRC deck on 140 of the die's 696 windows in a
run. Besides the default draws of the release run (s24), six seeded draws ran
on the development build of the changed layout, whose DEF (7699cb3d...) and
GDS equal those of s24, the first four while s24 was running::

  signoff run signoff/rpl_engine_eco.toml --only drc --seed N --out build/signoff/eco_drc_seedN -j 6

Seeds 123 and 334 had been picked beforehand from a forecast of the draws for
new windows, and 62 and 306 for windows that the changed nets cross. Once these
four had left windows 2, 447, 586 and 587 of the changed nets without a
verdict, seeds 14 and 463 were taken from the same forecast for them, and ran
side by side. All six passed::

  PASS  drc          3 of 3 items passed, 1996 s      (seed 123)
  PASS  drc          3 of 3 items passed, 2199 s      (seed 334)
  PASS  drc          3 of 3 items passed, 2324 s      (seed 62)
  PASS  drc          3 of 3 items passed, 2080 s      (seed 306)
  PASS  drc          3 of 3 items passed, 2094 s      (seed 14)
  PASS  drc          3 of 3 items passed, 2061 s      (seed 463)

A memory guard would have stopped a seeded draw, never the release make, below
3 GB of free memory. None was stopped, and the lowest reading was 12.9 GB.

WINDOWS

``make eco-drc-windows`` with ``ECO_DRC_RUNS`` set to the eight drc folders read
the windows of each run and those that the 89 changed nets cross::

  Changed nets: 89 nets, 6637 wire pieces and vias, crossing 92 of 696 windows (9.863 by 9.585 um)
  Judged in all: 350 of 696 windows, 92 of the 92 crossed (100.0%)
  Crossed without a verdict: none

=========================  =======  ====  ========  ===================  ====  ========
draw                       windows  new   so far    crossed by the       new   so far
                                                    changed nets
=========================  =======  ====  ========  ===================  ====  ========
s24, 850 MHz, default      140      140   140       43                   43    43
s24, 1 GHz, default        140      0     140       43                   0     43
seed 123                   140      68    208       44                   20    63
seed 334                   140      60    268       47                   14    77
seed 62                    140      23    291       49                   5     82
seed 306                   140      24    315       48                   6     88
seed 14                    140      17    332       47                   2     90
seed 463                   140      18    350       41                   2     92
=========================  =======  ====  ========  ===================  ====  ========

So 350 of 696 windows (50.3%) have a verdict on 2.2, all clean, and every
one of the 92 windows that the changed nets cross. The last four were window 2
(``_043601_`` and ``eco_id_bit0``, the ID patch), window 447 (``eco_head_3``)
and windows 586 and 587 (six nets of moved pins, ``_000622_`` to
``_000755_``): seed 14 judged 2 and 586, seed 463 447 and 587. The 346
windows that no draw reached hold no changed wire. The lists of windows are in
``runs/d04_windows.json``, written from the outputs of
``scripts/drc_windows.py`` and ``scripts/net_drc_windows.py``.

UNJUDGED RULES

The default draws and seed 123 list the same 13 rules as 2.1, the thirteenth
being LIG.LISD.S.7 inside the kit's TIELOx1 and TIEHIx1 cells (d03). The other
seeded draws list one or two more, each inside a kit cell:

* V1.S.4 (seeds 334, 306, 14 and 463 one marker, seed 62 three). The kit's
  DFFHQNx1 has two of its own V1 cuts 20 nm apart in x and 18 nm in y. The
  block has four DFFHQNx1, the first and second flops of the two reset
  synchronisers, which carry no scan. Seeds 334, 306, 14 and 463 met the
  core reset synchroniser's second flop (SL flavour, at 136.35, 101.79 um),
  and seed 62 the other three (at 66.9, 1.4 um, 63.0, 2.2 um and 62.9, 3.2 um). The default
  draw of 2.0 had its one V1.S.4 marker on a reset synchroniser's first flop
  as well (d03).
* GATE.ACTIVE.S.4 (seeds 334 and 463, one marker). The kit's
  AO211x2_ASAP7_75t_SL puts a gate 5 nm from its own active region. The block has one such cell
  (``_103948_`` at 94.446, 63.720 um).

Seeds 14 and 463 met these same cells at the same places. Around each of
these markers (0.2 um and more on every side), every layer from the well to
M3 is the same in the GDS of 2.1 and of 2.2, so none comes from the change.
