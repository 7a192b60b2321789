m01: the 1.1 layout timed at the 1 GHz grade
=============================================

We timed the routed 1.1 layout, unchanged, against the 1 GHz grade to see what
the closure has to recover. The layout is the database that sign-off read
(``build/signoff/rpl_engine/layout/final.odb`` of the 1.1 build, given as ``MEASURE_SIGNOFF``), with sign-off's own SS
parasitics of it (``parasitics/SS.spef``) and the libraries of sign-off's list,
the sequential ones from sign-off's copies. The constraints are
``constraints/func.sdc`` and ``constraints/func_1ghz.sdc`` as committed in
7cbc9d8, which holds the same text as the files read. Both read without a
message. The grade file finds ``func.sdc`` by its own path, which works with
``read_sdc`` as well as with ``source`` (checked on a probe file).

``scripts/timing/grade_measure.tcl`` reads them in the order of sign-off's
timing script: libraries, database, SPEF, the arrival helper, the tree flagged
as built, the SDC from the project root, propagated clocks, on-chip variation
with recovery, removal and gating checks, and the SPEF again. Each mode and
grade gets a session of its own, because ``func_1ghz.sdc`` leaves
``::core_grade`` at 1000 and a later ``func.sdc`` in the same session would
keep it. The runs, from the project root, about 6 minutes each::

  MEASURE_SDC=constraints/func.sdc MEASURE_OUT=/var/cache/rpl/measure/func_SS \
    openroad -no_init -threads 4 -exit scripts/timing/grade_measure.tcl
  MEASURE_SDC=constraints/func_1ghz.sdc MEASURE_OUT=/var/cache/rpl/measure/func_1ghz_SS \
    MEASURE_PATH_SLACK=25 openroad -no_init -threads 4 -exit scripts/timing/grade_measure.tcl
  /usr/bin/python3 scripts/timing/grade_classes.py calibrate /var/cache/rpl/measure/func_SS --expect-wns 68.8
  /usr/bin/python3 scripts/timing/grade_classes.py classes /var/cache/rpl/measure/func_1ghz_SS --path-slack 25

The results stay in ``/var/cache/rpl/measure`` (endpoint list, full paths below
+25 ps, clock pin arrivals, the tables below in ``classes.txt``).

Calibration
-----------

At 850 MHz our session gives sign-off's figures for this layout:

======================================  ==========================  ==========================
Figure (SS, func, 850 MHz)              Sign-off                    m01
======================================  ==========================  ==========================
Worst setup slack (ps)                  +68.774                     +68.774
Worst setup endpoint                    u_ingress.result_error      u_ingress.result_error
Worst hold slack (ps)                   +21.382                     +21.382
Setup path ends                         27,091                      27,091
Reference register of the port budgets  u_rob.g_entry[95].seq_q[6]  u_rob.g_entry[95].seq_q[6]
======================================  ==========================  ==========================

::

  Calibration: constraints/func.sdc at SS, worst setup +68.77 ps (endpoint list +68.77 ps), expected +68.80 ps
  Calibration PASS

The check was seen to fail on a wrong figure (``--expect-wns 70.0``: ``off by
-1.23 ps, more than 0.5 ps``, exit 1) and on the 1 GHz folder. The class script
also fails when its three inputs disagree, for example with a threshold that
the path report was not written for (``paths.rpt holds 198 endpoints, the
endpoint list 445 below 50.0 ps``).

Setup at 1 GHz
--------------

==============================  ==========
Figure (SS, func, 1 GHz)        m01
==============================  ==========
Worst setup slack (ps)          -107.2
Total negative slack (ps)       -736.4
Failing endpoints               30 of 26,619
Endpoints below +25 ps          198
Worst hold slack (ps)           +21.4
==============================  ==========

An endpoint can end paths of two groups (core_clk and a clock crossing bound),
so 27,091 path ends give 26,619 endpoints. Each endpoint is counted once, by its
worst path.

Slack by path class
-------------------

An endpoint's class comes from its worst path, first match in this order: an
input port group (start at a port), an output port group, SRAM output (start at
a macro), SRAM input (end at a macro pin), clock gate enable (end at an ICG
ENA), scan chain (end at SI), clock crossing (launch and capture clocks
differ), the commit loop, a unit crossing, and else the unit of both ends. The
unit is the first level of the register's name. No register lost its
hierarchy in this netlist.

The commit loop is the window bypass that carries back-to-back commits of one
SA. Its paths start and end at these registers of ``u_commit``:
``g_bypass[0..1].entry_sa``, ``entry_window`` and ``entry_top``,
``bypass_valid``, the registered hits ``c2_hit_slice``, ``c2_gathered_slice``,
``c2_hit_top`` and ``c2_gathered_top``, the C3 decision and control registers
``c3_top``, ``c3_clear``, ``c3_set``, ``c3_set_index``, ``c3_test``,
``c3_late``, ``c3_sa``, ``c3_entry``, ``c3_fill``, ``c3_valid`` and
``c3_init``, and the coarse shift ``u_shift.middle`` and ``u_shift.fine``.

Each column counts the endpoints from its slack up to 25 ps more (ps):

=================  ====  ====  ===  ===  ===  ===  ===  ===  ===  ====  ====  ====  ====  =====  =====  ====  =======  ======
Class              -125  -100  -75  -50  -25  +0   +25  +50  +75  +100  +125  +150  +175  >=200  All    Fail  WNS      TNS
=================  ====  ====  ===  ===  ===  ===  ===  ===  ===  ====  ====  ====  ====  =====  =====  ====  =======  ======
u_commit           .     .     .    .    .    .    1    .    .    .     .     .     .     112    113    0     +33.9    0.0
u_core_rst_sync    .     .     .    .    .    .    .    .    .    .     .     .     .     1      1      0     +789.3   0.0
u_ingress          1     .     1    4    3    .    .    .    .    .     1     .     .     72     82     9     -107.2   -342.8
u_precheck         .     .     .    .    .    .    .    7    1    7     2     7     .     574    598    0     +51.6    0.0
u_reg_port         .     .     .    .    .    .    .    .    .    .     .     .     .     71     71     0     +382.8   0.0
u_reg_rst_sync     .     .     .    .    .    .    .    .    .    .     .     .     .     1      1      0     +4864.0  0.0
u_rob              .     .     .    .    .    2    8    2    1    1     1     .     1     4      20     0     +20.8    0.0
SRAM out           .     .     .    1    1    .    1    1    .    .     .     .     4     396    404    2     -36.9    -42.2
SRAM in            .     .     .    .    8    2    .    2    .    .     .     2     14    2622   2650   8     -15.5    -59.4
clock gate enable  .     .     .    .    1    .    8    10   14   40    42    16    9     110    250    1     -2.7     -2.7
commit loop        .     .     4    .    5    162  219  94   49   65    1     6     223   953    1781   9     -66.9    -252.6
unit crossing      .     .     .    1    .    2    8    21   50   99    159   197   144   6617   7298   1     -36.7    -36.7
clock crossing     .     .     .    .    .    .    .    .    .    1     29    85    21    75     211    0     +109.2   0.0
scan chain         .     .     .    .    .    .    .    .    .    .     .     .     .     11695  11695  0     +491.9   0.0
pd_* in            .     .     .    .    .    .    1    .    .    3     2     2     3     448    459    0     +36.3    0.0
dsp_* in           .     .     .    .    .    .    .    .    .    .     .     .     1     .      1      0     +199.3   0.0
lr* in             .     .     .    .    .    .    .    .    .    11    35    28    24    430    528    0     +102.7   0.0
cd_* in            .     .     .    .    .    .    1    1    2    1     14    18    40    84     161    0     +46.5    0.0
reg_* in           .     .     .    .    .    .    .    .    .    .     .     .     .     30     30     0     +2746.7  0.0
pd_* out           .     .     .    .    .    .    .    .    .    1     .     .     .     .      1      0     +107.6   0.0
dsp_* out          .     .     .    .    .    .    .    .    2    4     9     65    36    13     129    0     +88.2    0.0
cd_* out           .     .     .    .    .    .    .    .    .    .     29    32    18    22     101    0     +125.1   0.0
reg_* out          .     .     .    .    .    .    .    .    .    .     .     .     .     33     33     0     +2779.9  0.0
other in           .     .     .    .    .    .    .    .    .    .     .     .     .     1      1      0     +603.9   0.0
=================  ====  ====  ===  ===  ===  ===  ===  ===  ===  ====  ====  ====  ====  =====  =====  ====  =======  ======

No port path fails. The lane inputs keep +103 ps and the parser and commit
ports +36 ps or more. Behind the failing paths the commit loop stands like a
wall. 162 of its endpoints lie between 0 and +25 ps and 219 more below +50 ps,
nearly all of them ``u_shift.middle`` bits fed from ``g_bypass[*].entry_top``
through 28 to 31 cells.

The 20 worst paths
------------------

Each path is the worst of a distinct endpoint. Cell delay includes the
launching register's clock to output (and a port's driver), wire delay is the
sum of the net delays, and depth counts the cells after the launching register.
SLVT counts the path's cells in SLVT, launching register included. Skew is the
capture clock arrival (early) minus the launch arrival (late), both as timed.

The unshared derate is estimated from the clock paths that the report expands.
The common point is the last pin that both clock paths list, and the difference
of the two arrivals there equals the timer's CRPR credit within 0.5 ps on every
path (the script fails otherwise). The launch arrival below the common point, times
(1 - 1/1.05), is the late derate on the launch branch. The capture arrival
below it, times (1/0.95 - 1), is the early derate on the capture branch. Slew
differences between the early and late views are ignored. Balance is the skew
with the CRPR credit and that derate put back, which is what the tree costs the
path without any derate.

==  ====================================================  ===================================
#   Endpoint                                              Startpoint
==  ====================================================  ===================================
1   u_ingress.result_error/D                              u_ingress.g_capture[4].decode_q[9]
2   u_commit.c3_clear/D                                   u_commit.g_bypass[1].entry_top[11]
3   u_commit.c3_set/D                                     u_commit.g_bypass[0].entry_top[0]
4   u_commit.c3_test/D                                    u_commit.g_bypass[0].entry_top[0]
5   u_ingress.result_write[1]/D                           u_ingress.g_capture[1].decode_q[6]
6   u_commit.c3_late/D                                    u_commit.g_bypass[0].entry_top[0]
7   u_ingress.result_write[6]/D                           u_ingress.g_capture[6].decode_q[0]
8   u_ingress.result_write[2]/D                           u_ingress.g_capture[2].decode_q[1]
9   u_precheck.p3_out_of_range/D                          u_store.g_bank[0].u_pre_top.u_macro
10  u_rob.match_q[77]/D                                   u_precheck.in_key[173]
11  u_ingress.result_write[5]/D                           u_ingress.g_capture[5].decode_q[9]
12  u_ingress.result_write[7]/D                           u_ingress.g_capture[7].decode_q[5]
13  u_store.g_bank[1].g_slice[3].u_cmt_win.u_macro/ce_in  u_rob.head[4]
14  u_store.g_bank[1].g_slice[2].u_cmt_win.u_macro/ce_in  u_rob.head[4]
15  u_ingress.result_write[0]/D                           u_ingress.g_capture[0].decode_q[14]
16  u_store.g_bank[1].u_cmt_top.u_macro/ce_in             u_rob.head[4]
17  u_ingress.result_write[4]/D                           u_ingress.g_capture[4].decode_q[9]
18  u_store.g_bank[1].g_slice[0].u_cmt_win.u_macro/ce_in  u_rob.head[4]
19  u_ingress.result_write[3]/D                           u_ingress.g_capture[3].decode_q[0]
20  u_precheck.p3_in_window/D                             u_store.g_bank[0].u_pre_top.u_macro
==  ====================================================  ===================================

Times in ps. Vt gain is the estimate below, Next the worst slack of the paths
that leave the capture register.

==  ======  ====  ====  =====  ====  ========  =======  =====  ====  =======  ====  =========
#   Slack   Cell  Wire  Skew   CRPR  Unshared  Balance  Depth  SLVT  Vt gain  Next  Verdict
==  ======  ====  ====  =====  ====  ========  =======  =====  ====  =======  ====  =========
1   -107.2  983   36    -53.6  13.6  20.9      -19.1    21     11    113      692   synthesis
2   -66.9   983   4     -42.0  13.6  20.5      -7.9     26     16    94       235   synthesis
3   -66.0   971   3     -48.0  13.6  20.6      -13.8    28     14    93       253   synthesis
4   -64.0   967   3     -47.2  13.6  20.6      -13.0    27     13    95       690   synthesis
5   -51.8   912   51    -63.9  36.2  8.3       -19.4    16     6     121      140   Vt
6   -50.2   958   3     -47.2  13.6  20.6      -12.9    27     14    91       670   synthesis
7   -45.7   909   39    -53.5  13.6  21.1      -18.8    15     6     119      35    Vt
8   -45.6   899   48    -54.1  13.6  20.9      -19.6    18     7     116      178   Vt
9   -36.9   940   18    -34.4  13.6  19.8      -1.0     21     6     93       562   Vt
10  -36.7   894   34    -62.6  13.6  22.0      -27.0    14     0     168      598   tree
11  -34.1   890   32    -67.1  13.6  21.5      -32.0    17     4     137      153   tree
12  -27.0   902   43    -51.8  27.1  12.3      -12.3    16     7     109      223   Vt
13  -15.5   854   43    -47.6  13.6  20.5      -13.5    17     5     126      578   tree
14  -13.8   854   38    -50.5  13.6  20.4      -16.5    17     5     126      589   tree
15  -13.7   869   49    -52.4  13.6  21.1      -17.7    16     5     116      78    tree
16  -12.3   854   38    -48.7  13.6  20.5      -14.6    17     5     126      604   tree
17  -11.6   881   36    -51.2  13.6  21.0      -16.6    17     6     117      87    tree
18  -11.6   854   34    -52.7  13.6  20.3      -18.8    17     5     126      558   tree
19  -5.9    861   64    -49.5  27.1  12.2      -10.1    16     8     89       62    tree
20  -5.4    897   36    -35.4  13.6  19.7      -2.0     17     5     87       639   tree
==  ======  ====  ====  =====  ====  ========  =======  =====  ====  =======  ====  =========

Cell delay is 850 to 980 ps of every one of them. Wire never exceeds 64 ps, and
the commit loop's wires are 3 to 4 ps. On every path the capture clock arrives
34 to 67 ps before the launch clock as timed, and 194 of the 198 paths below
+25 ps part from their capture clock at ``clkbuf_1_0__f_core_clk/Y``, the second
buffer below the port, 119 ps into a tree of about 350 ps. The CRPR credit is therefore 13.6 ps, while about 20 ps of
derate falls on the branches that the two ends do not share.

Clock tree
----------

Rise arrival of core_clk at SS from the edge at the port, the port's driver
included (ps):

=================  =====  =====  =====  =====  ======
Sinks              Pins   Min    Mean   Max    Spread
=================  =====  =====  =====  =====  ======
Registers, late    11648  321.5  352.1  377.5  55.9
Registers, early   11648  281.7  303.9  329.6  47.8
SRAMs, late        22     319.3  331.9  338.4  19.1
SRAMs, early       22     279.3  290.9  295.1  15.8
=================  =====  =====  =====  =====  ======

The SRAM clock pins sit 13 to 20 ps ahead of the registers' mean, which helps the
SRAM output paths and costs the SRAM input paths. The reg_clk registers (67)
see 105.3 to 107.7 ps late.

Where the missing slack goes
----------------------------

Each failing endpoint gets the first remedy that would close its worst path on
its own:

* tree, if the clock costs the path at least what is missing (skew plus CRPR),
  and either the balance alone covers it or the capture register's next stage
  has room for a clock that much later
* placement or the macro floorplan, if half the wire delay covers it
* Vt, if half the estimated SLVT gain covers it
* synthesis, if the whole SLVT gain plus a tenth of the cell delay covers it
* RTL otherwise

The SLVT gain takes each LVT or RVT cell of the path at the SLVT share of its
delay. That share is the mean middle entry of the cell's delay tables in the SS
libraries, 0.813 for LVT in the median (0.623 for RVT), with no new timing run.
It is an upper bound, since SLVT inputs load their drivers more, so the Vt
verdict asks for half of it. The tenth of cell delay for synthesis is our
assumption for restructuring at the new clock, not a measured figure.

=========  =========  ========  ========  ============
Verdict    Endpoints  WNS (ps)  TNS (ps)  Closes alone
=========  =========  ========  ========  ============
tree       20         -36.7     -175.1    20
placement  0          .         0.0       18
Vt         5          -51.8     -207.0    25
synthesis  5          -107.2    -354.3    30
RTL        0          .         0.0       0
=========  =========  ========  ========  ============

By family of failing paths:

==============================================  ===================================  =========  ======  ======  =====  =========
Endpoint                                        Startpoint                           Endpoints  WNS     TNS     Depth  Verdicts
==============================================  ===================================  =========  ======  ======  =====  =========
u_ingress.result_error                          u_ingress.g_capture[*].decode_q[*]   1          -107.2  -107.2  21     synthesis
u_commit.c3_clear, c3_set, c3_test, c3_late     u_commit.g_bypass[*].entry_top[*]    4          -66.9   -247.1  26-28  synthesis
u_ingress.result_write[*]                       u_ingress.g_capture[*].decode_q[*]   8          -51.8   -235.6  15-18  Vt, tree
u_precheck.p3_out_of_range, p3_in_window        u_store.g_bank[0].u_pre_top.u_macro  2          -36.9   -42.2   17-21  Vt, tree
u_rob.match_q[77]                               u_precheck.in_key[173]               1          -36.7   -36.7   14     tree
u_store...u_cmt_win/u_cmt_top.u_macro/ce_in     u_rob.head[4]                        8          -15.5   -59.4   17     tree
u_commit.u_shift.middle[*]                      u_commit.g_bypass[*].entry_top[*]    5          -3.4    -5.5    29-32  tree
u_commit.u_c1_gate ENA                          u_rob.head[1]                        1          -2.7    -2.7    16     tree
==============================================  ===================================  =========  ======  ======  =====  =========

Synthesis has the two deep families. The lane decode into ``result_error``
runs 21 cells, 11 of them SLVT already, and needs nearly all of its Vt estimate
(107 of 113 ps). The C3 decision of the commit loop runs 26 to 28 cells with 13
to 16 in SLVT, through the ESN delta against the bypass top, which synthesis
built with rippling full adders (five FAx1 stages in a row, 241 ps, on
``c3_clear``). The other lane result paths, the SRAM read into the ESN range
test and the one unit crossing are ordinary LVT logic, within half their Vt
estimate or behind a capture clock that can move later. The commit copy's read enable from
``u_rob.head[4]`` reaches eight macros with 34 to 43 ps of wire, and would close
by halving that wire as well as by the tree. Placement is never the first
remedy, but halving the wire would close the 18 endpoints that miss by 15.5 ps
or less. No endpoint needs an RTL change by these estimates.

The margin is the real problem. With a guard of 25 ps the 198 endpoints above
become the target, and 166 of them are the commit loop's C2 shift. If synthesis
cannot take about 90 ps (the 67 ps missing plus the guard) out of the loop
between the bypass entries and C3, the loop is where an RTL change would go.

Not checked
-----------

* Only setup at SS in the functional mode. TT, FF, hold at 1 GHz and the shift
  mode were not run.
* The tree verdict checks the next stage's setup only. A later capture clock
  also takes hold margin from the paths into that register, which has +21.4 ps
  at SS and +12.5 ps at FF in s06.
* No next stage was taken for clock gate enables, and the skew of a port path is
  taken against the register that the port budgets refer to.
* The Vt gain is an estimate from the libraries and the synthesis allowance an
  assumption. Neither was timed on changed cells.

Two things went wrong on the way. A pin slack query inside a loop over path
ends crashed openroad (an assertion in the vertex table) at the next path end,
apparently because the query frees the ends of the last search. The script now
collects the endpoints first. openroad also reads its script as it runs, so an
edit made during the first pair of runs reached them. Both were thrown away and
run again.
