d01: further DRC draws on the 1.1 layout
========================================

The sign-off command runs the DRC deck on 140 of the die's 696 windows of
10 um (a grid of 29 by 24), and ``--only drc --seed N`` draws others. We ran
the draws on the layout of e01, whose DEF and GDS (date stamps left out) equal
those that ``make signoff`` built from a clean checkout. The windows of each
draw were read from its window clips by ``scripts/drc_windows.py``; the lists
are in ``d01_windows.json``, written by::

  cd build/signoff
  $PYTHON_EXE ../../scripts/drc_windows.py rpl_engine/drc drc_seed1/drc \
    drc_preview_{2..15}/drc --json d01_windows.json

=================  =========================  ========  ============  ================
draw               run                        windows   new windows   verdict
=================  =========================  ========  ============  ================
default seed       s06 (and s04 on 1.0)       140       140           PASS, 0 markers
seed 1             drc_seed1 (72 min, -j 3)   140       71            PASS, 0 markers
seeds 4 and 11     drc_seed4, drc_seed11      140 each  49, 35        no verdict: both
                                                                      stopped when the
                                                                      disk ran full
seed 14            drc_seed14                 140       23            stopped by us
                                                                      after 12 windows
=================  =========================  ========  ============  ================

Checked once with a verdict: 211 of 696 windows (30.3%). Four fifths, the
aim, was not reached, and cannot be by more seeds in practice. The draw is
not uniform: it prefers windows with many cells. We had each of seeds 2 to 15
write its window clips and stopped it there, without a verdict
(``drc_preview_N``), to see which windows further draws would give. Sixteen
draws together reach 412 windows (59.2%); the last eight added 4 to 17
windows each. Of the 284 windows that no draw gave, 225 are more than 30%
covered by an SRAM macro. Of the 110 windows more than 90% covered by a macro,
25 were drawn at all; of the 360 windows less than 30% covered, 301 were.

Seeds 4 and 11, the two with the most new windows, were running beside the
clean build when the disk filled with the clips of these previews (1.1 GB a
draw); both ended with ``OSError: [Errno 28] No space left on device`` before
a verdict, as did the first clean sign-off run (s07). Their clips were
deleted with the previews.

Not done: no own DRC stands in for the windows that the command does not
draw. The stock markers of the deck (109,804 in 12 rules in seed 1) are not
judged by the command and were not looked at.
