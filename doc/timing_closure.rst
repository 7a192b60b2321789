==========================
Closure of the 1 GHz grade
==========================

Release 2.0 is one new layout of the 1.1 function that serves two speed
grades of the DPU. The fast bin runs ``core_clk`` at 1.000 GHz and the other
at the requirements' 850 MHz. The layout keeps the 1.0 outline, ports, pin
placement and pin order. Place and route are new.

The grades
==========

==================== ============= ============= =================================
item                 850 MHz       1 GHz         note
==================== ============= ============= =================================
``core_clk`` period  1,176 ps      1,000 ps
``pd_*``, ``cd_*``   470 ps        400 ps        40.0% of the cycle
``dsp_*``            530 ps        451 ps        45.1% of the cycle
``lr*`` inputs       590 ps        502 ps        50.2% of the cycle
``reg_*``            2.0 ns        2.0 ns        on ``reg_clk`` at 200 MHz
uncertainty          35 / 8 ps     35 / 8 ps     setup / hold
macro power          3.0 / 1.5 mW  3.53 / 1.77   per 256x128 / smaller macro
throughput           425 Mpps      500 Mpps      two cycles per commit
==================== ============= ============= =================================

One set of constraints serves both grades. ``func.sdc`` and ``shift.sdc`` take
the period and the budgets from a grade table, and ``func_1ghz.sdc`` and
``shift_1ghz.sdc`` select the 1 GHz row before they read them. Every bound
of the 1 GHz grade is at least as tight as the 850 MHz one: the period less
each budget is 600, 549 and 498 ps against 706, 646 and 586 ps. The layout is
therefore closed at 1 GHz and judged at both. Hold does not depend on the
period, and both grades share the same corners, uncertainty and derates.

The crossing and reset bounds of one ``core_clk`` period follow the grade.
At 1 GHz they are 1,000 ps, still well inside the 5 ns that the handshake
holds the data.

Measurement of 1.1 at 1 GHz
===========================

Before anything changed we timed the routed 1.1 layout at the 1 GHz grade, on
sign-off's own SS parasitics and in the order of sign-off's timer (run m01,
whose session gives sign-off's +68.8 ps at 850 MHz exactly). At 1 GHz it
misses setup by 107.2 ps, with a total of -736.4 ps on 30 of 26,619 endpoints,
and 198 endpoints lie below +25 ps. No port path fails. Hold does not move.

================================================  =========  ========  ========
Failing family                                    Endpoints  WNS (ps)  Remedy
================================================  =========  ========  ========
lane decode into ``u_ingress.result_error``       1          -107.2    synthesis
commit loop C3 decision from the bypass top       4          -66.9     synthesis
lane decode into ``u_ingress.result_write[*]``    8          -51.8     Vt, tree
SRAM read into the ESN range test (P3)            2          -36.9     Vt, tree
``u_rob.match_q[77]`` from the pre-check key      1          -36.7     tree
commit copy read enables from ``u_rob.head[4]``   8          -15.5     tree
``u_commit.u_shift.middle`` and one gate enable   6          -3.4      tree
================================================  =========  ========  ========

Cell delay is 850 to 980 ps on each of the 20 worst paths, and wire never
more than 64 ps, so the misses are logic depth, not distance. The two deep
families run 21 and 26 to 28 cells; the commit loop's ESN delta was built from
rippling full adders (five in a row, 241 ps) because at 1,176 ps it did not
need more. On every one of these paths the capture clock arrives 34 to 67 ps
before the launch clock, and most of them part from their capture clock at the
second buffer below the port, so the timer credits only 13.6 ps of common
path while about 20 ps of derate falls on the unshared branches. The commit
loop is the wall behind the failures: 166 of the 198 endpoints below +25 ps
are its C2 shift bits.

Plan
====

The remedies, in the order they were to be tried and judged at placement or
global route, with the figure each was expected to gain:

#. Synthesis at the 1 GHz period, then placement, tree and repair with the 1
   GHz constraints. At 1,176 ps synthesis and repair stopped as soon as the
   paths met, so the deep families never got faster adders or larger cells.
   Expected: the 107 and 67 ps of the two synthesis families, from
   restructuring and sizing at the new clock, which m01 bounds by about 113
   and 95 ps of Vt gain plus a tenth of the cell delay.
#. The last repair on sign-off's parasitics, as a stage of the full flow after
   routing, with a setup aim of 20 ps and a hold aim of 12 ps. It adds
   buffers and hold cells only where sign-off's own extraction of the routed
   layout shows less than the aims, so an end that the router's extraction
   leaves a few ps optimistic (6 ps at FF on the lane inputs of 1.1) is found
   before sign-off. It cannot be judged before routing, and it does not stop
   the slack of a run moving with placement. Expected: every endpoint at +20
   ps setup and +12 ps hold or more by sign-off's parasitics.
#. Only for what is left after 1 and 2: SLVT on the remaining paths (up to
   half the m01 Vt estimate, 45 to 60 ps on the lane decode), useful skew
   where a capture register sits at a branch edge (the 20 tree endpoints, up
   to 37 ps), and a tree that parts later for the commit loop (7 ps of CRPR).
#. An RTL change only for a class that steps 1 to 3 cannot close. By m01 no
   class needs one; the commit loop is where one would go.

Result
======

The first step closed the grade. With synthesis and every repair at 1,000 ps
the routed slack at SS rose from m01's -107.2 ps to +71.5 ps by the router's
extraction and +77.9 ps on sign-off's parasitics (r13), with 1.1% SLVT. The
worst end is still the commit loop's C3 decision (``u_commit.c3_set`` from
``g_bypass[0].entry_top[7]`` in s12). We did not split the gain between synthesis and
repair, nor compare the netlists path by path. Steps 3 and 4 were not needed, so the tree, the Vt share and the RTL are as in
1.1.

r13 failed sign-off on its ports, not on timing: repair after the tree folded
the buffers of five dispatch outputs into the logic in front of them (s10).
From r15 on the net between each output and its buffer is kept, and a check
after routing and after the last repair fails on any port without a buffer
(r14 kept the input nets too and lost hold at a lane input, so it was stopped
at global route).

=====================================  ==========  ==========  ==========
Figure (SS setup, FF hold)             1.1 (m01)   r13         r15
=====================================  ==========  ==========  ==========
setup at 1 GHz, sign-off's parasitics  -107.2 ps   +77.9 ps    +82.0 ps
hold at FF, sign-off's parasitics      +12.5 ps    +12.2 ps    +13.5 ps
cells placed                           84,405      84,022      84,017
SLVT share                             1.6%        1.1%        1.2%
clock tree cells                       1,754       1,754       1,754
=====================================  ==========  ==========  ==========

The last repair added no cell on r13 or r15: every end met 20 ps setup and
12 ps hold on sign-off's parasitics already. Sign-off's own figures of the
release layout are in the README and the integration notes (s12 at 1 GHz,
s13 at 850 MHz). At 1 GHz its worst setup is +87.2 ps at SS, on the commit
loop's C3 decision, and its worst minimum pulse width +434.9 ps, at a reorder
buffer flop.
