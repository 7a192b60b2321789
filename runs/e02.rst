e02: release 2.2 as a metal-only change of the 2.1 layout
=========================================================

Development runs of ``make eco`` in the development build of the 2.1 layout
(DEF 463d206f..., equal to the 2.1 digests, which the stage checks first).
Each run of the stage took two to four minutes. The plans and their timing
at the 1 GHz grade, from sign-off's parasitics of each layout (``signoff run
signoff/rpl_engine_eco_1ghz.toml --only slack``):

==== ======== ===================================================== ============ =====================
plan spares   topology                                              setup, SS    worst end
==== ======== ===================================================== ============ =====================
1    46       compare beside the queue, partial matches sent to a   -92.8 ps     C1 clock gate enable
              fourth cluster, result to the band; three head bits
              on BUFx2, x1 drivers on 50 to 90 um legs
2    47       plan 1 and a second AND2 for the second start gate    not timed
3    52       every long leg on a BUFx4 or INVx4, pair ANDs, NAND3  -9.0 ps      C1 clock gate enable
              and NOR2 beside the queue, valid terms beside it,
              one return leg on a BUFx4
4    50       compare outputs as "differs", OR2 and OR3             -7.5 ps      C1 clock gate enable
              reductions, OAI22 and an INVx4 for the return leg
5    51       plan 4 and a NAND2 that gives the C1 clock gate's     +6.6 ps      C1 clock gate enable
              enable the inverted start directly
==== ======== ===================================================== ============ =====================

Plan 1's timing is the first reading's (design review N2), on its own
session with sign-off's parasitics; the others are sign-off's. At 850 MHz plan
1 kept +83.2 ps. Hold at FF stayed +14.5 ps in every timed plan, as in 2.1.
The 2.1 layout had +131.2 ps at the C1 clock gate at 1 GHz. That gate is
clocked at the root of the tree (about 180 ps of latency against 340 ps at
the ROB head's flops), so the new compare, which starts at the head pointer,
has 160 ps less than other paths. The worst path of plan 5::

  u_rob.head[0]$_DFF_P_/QN         0.4349   (SDFHx2, SLVT)
  spare_18_bufx4_0/Y               0.5053   head bit 0, inverted, 130 um on M4 and M5
  spare_15_nor2x1_0/Y              0.5939
  spare_15_aoi21x1_0/Y             0.6100   word 1 bit 0 differs
  spare_15_or2x2_1/Y               0.6606
  spare_19_or3x1_0/Y               0.7441
  spare_14_oai22x1_0/Y             0.7958   hold
  spare_14_invx4_0/Y               0.8350   head free, 120 um on M4 and M5
  spare_21_nand2x1_0/Y             1.0158
  _121878_/Y                       1.0799
  u_commit.u_c1_gate.u_cell/ENA    1.0932   required 1.0998, slack +6.6 ps

Findings on the way
-------------------

* The detailed router took the global router's routes of the same session and
  its own layer choice by slack, so the first long nets ran on M6 and M7
  (eco_head_1: 74.7 um on M6, 82.4 um on M7). The route now runs in a session
  of its own that reads the rewritten guides, and the flow's routing hook
  holds the long nets to M4 and M5. The route difference check failed on the
  first layout (24 of 25 long nets under 80% on M4 and M5) and passes since.
* With the other nets free the router moved 197 to 802 of them, and nine
  clock nets, to make way. Holding the clock nets alone kept the clocks and
  moved 802 others. With every untouched net held, only the planned nets
  changed and the router ended with no violation. The route difference check
  failed on the run that moved clock nets.
* Synthesis built the commit start twice (``_121870_`` and ``_123709_``). A
  search of the start netlist for nets equal to the start found three, and
  plan 2 on gates the second.
* The equivalence run of the plan against the patched RTL gave no verdict
  (eqcheck exit 2, no register relation), with the hints of either synthesis.
  Proved instead as a chain: the changed netlist against the synthesis of the
  patched RTL (exit 0, 79 s for plan 5), and that synthesis against the
  patched RTL with its own hints (exit 0, 101 s). Plan 1's netlist against
  the same synthesis ended with no verdict (exit 2), so the chain fails on it.
* The Makefile lost its include of the stage for one commit (c6debbc), and a
  run of plan 4 did nothing; plan 4 was routed once the include was back.

Result of plan 5
----------------

* 51 spares in nine clusters, 11 moved pins, 51 new nets; 89 nets routed
  again, none other and no clock net; 2,544 um of wire added (M4 1,116 um,
  M5 1,119 um, M2 and M3 148 um, M6 and M7 160 um, as the net change per
  layer of the 89 nets); every cell of the 2.1 layout with the same master,
  place and orientation; the router ended with no violation.
* ``make eco-own-checks``: layout targets, GDS layers, all 16 chains shifted,
  the equivalence chain, the spare check against the plan (51 used, no fault)
  and the route difference, all passed.
