=========================================
First synthesis: number of bypass entries
=========================================

The specification leaves ``BYPASS_ENTRIES`` (B) between 2 and 4, to be set after
the first synthesis so that the block comes nearest the estimate of 50,000
standard cells. We synthesised the full RTL once for each B, flat, at the slow
corner (SS, 0.63 V, 100 C) in LVT and SLVT, against the functional constraints
(core_clk 1176 ps, 35 ps setup uncertainty, 5% late derate). B was given as a
top parameter. Registers were kept under their source names, as sign-off needs.

Results
=======

Cell counts exclude the 22 macros. Area is standard-cell area, and the area
with the macros added is in brackets.

===  ======  ===========  ======  ===========  ============  ===============  =============
B    cells   without      flops   clock gates  SLVT          area (um2)       slack by the
             buffers and                                                      estimate (ps)
             ties
===  ======  ===========  ======  ===========  ============  ===============  =============
2    67,034  66,787       10,966  293          3,745 (5.6%)  9,878 (35,333)   +2
3    68,915  68,653       11,696  298          4,648 (6.7%)  10,243 (35,698)  +9
4    69,489  69,166       12,431  303          5,001 (7.2%)  10,547 (36,002)  +5
===  ======  ===========  ======  ===========  ============  ===============  =============

The slack is the synthesis tool's estimate of the placed and buffered design.
The same netlists timed with ideal clocks and unbuffered wide nets show a worst
slack of -164 ps (B = 2), -246 ps (B = 3) and -156 ps (B = 4), on the commit
shift and the pre-check pending compare. These paths are the next work and are
listed for the RTL in the synthesis timing note.

Decision
========

B = 2 comes nearest 50,000 cells. Every B is above the estimate, by 17,000 cells
at B = 2, and each further entry adds about 730 flops and 600 to 1,900 cells. SLVT stays
far below the limit of 28% of cells at every B.

The excess lies mostly in the reorder buffer, whose eight lane result ports each
read the tag's state, SA and sequence echo out of 128 entries of flops. The
standard-cell area at B = 2 with the 26,000 um2 of macros gives a core of about
64,100 um2 at 56% utilisation, against the 61,400 um2 of the plan.

Runs
====

Each figure comes from the run on that row, on the RTL whose files hash to
``a5021a48def2`` (``sha256sum rtl/*.sv | sha256sum``):

==  ===========================================================  =================
B   command                                                      folder
==  ===========================================================  =================
2   ``make synth``                                               ``build/synth``
3   ``make synth BYPASS_ENTRIES=3 SYNTH_DIR=build/synth_b3``     ``build/synth_b3``
4   ``make synth BYPASS_ENTRIES=4 SYNTH_DIR=build/synth_b4``     ``build/synth_b4``
==  ===========================================================  =================

Counts are read from ``rpl_engine.counts.txt`` in each folder and the slack from
the log. The netlist at B = 2 was proved equal to the RTL by ``make equiv``
(71 s). The netlists at B = 3 and 4 were not checked for equivalence, and no
layout has been run yet, so every timing figure here is an estimate.

Second synthesis, after the pipelining
======================================

The RTL was then pipelined on the paths above (bypass search in C1, three-stage
lane results, head-SA register, 16-bit counter chunks, registered pending
matches). We synthesised it again for each B with ``make synth
BYPASS_ENTRIES=B``, on the RTL whose files hash to ``3c498beb92a9``. The counts are
the synthesis tool's own totals (FLOW-040), macros excluded.

===  ======  ======  =====================
B    cells   flops   slack by the estimate
===  ======  ======  =====================
2    66,008  11,708  +1 ps
3    68,703  12,443  +1 ps
4    71,403  13,183  +12 ps
===  ======  ======  =====================

B = 2 still comes nearest 50,000 cells and stays the product setting. Each
further entry costs about 735 flops and 2,700 cells.
