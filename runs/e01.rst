e01: release 1.1 as an ECO of the 1.0 layout
=============================================

``make layout`` at commit 5e708c4, from the rebuilt 1.0 layout of r12. The
stages ran in ``build/eco`` in about 16 minutes, 13 of them in the sign-off
command's extraction of the patched layout.

Netlist difference
------------------

The 1.1 RTL synthesises to 66,744 cells (1.0: 66,008 in the same synthesis;
the structure moves although only the flag and the ID changed). The patch
script simulates the 1.0 final netlist and the 1.1 synthesised netlist on the
same random values of every register, macro output and input port, in five
slices of 2,048 patterns, one plain and four biased towards 0 or 1. A first
try with plain random values alone missed the two ID bits, whose read decode
needs 14 address bits at 0. The points that differ::

  Patch: 7 registers added, 0 removed, 2 changed, 1 outputs changed; 42 gates copied, 76 nets reused
  Patch: added register u_commit.c1_dispatched$_DFF_P_            (and c2_, c3_, g_late[4], g_slot[0..2])
  Patch: changed register u_reg_port.rdata_hold[0]$_DFF_P_
  Patch: changed register u_reg_port.rdata_hold[1]$_DFF_P_
  Patch: changed output cd_data[12]

A register-by-register equivalence run of the two synthesised netlists, with
cd_data[12] cut in the 1.1 copy, decides every other compare point equal
(27,279 points) and agrees with that list::

  Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give,
           2 compare points seem to differ and 0 are not decided
  diff check: differing points as the patch lists them (2)
  diff check: registers without partner as the patch lists them (7)

The check was seen to fail on the run without the cut, which ends refusing to
pair the registers at all.

Patch
-----

The cones of the nine registers and of cd_data[12] were copied from the 1.1
netlist down to the first nets that the 1.0 layout already has with the same
values. The flag at C1 reuses the 1.0 layout's head code select (a 128-way
select of three bits); copied whole, its cone would have been 298 gates. The
patch added 42 gates, the seven flops as scan flops and an output buffer for
cd_data[12], and removed the tie that drove the bit, seven gates and two
buffers of the old read data cones of the ID bits. The new cells were placed at
the mean of what they connect to and legalised with every 1.0 cell locked; the
largest move was 2.1 um. Each new flop took the clock net, scan enable and
chain position of the nearest flop of its clock gate, 7 to 26 um away, and went
into the chain just ahead of it. Chains 6 and 14 grew by three flops and chain
11 by one. The 149 nets whose pins changed were routed again; the detailed
router ended with no marker.

Timing on sign-off's parasitics
-------------------------------

The repair reads the SPEF that the sign-off command extracted from the patched
layout (``--only parasitics``, 756 s), and times the layout three ways, worst
hold of the lane inputs at FF on the same ending
(``u_ingress.g_capture[3].data_q[37]``) in the last three rows:

=======================================================  =========  =========
View                                                     hold FF    setup SS
=======================================================  =========  =========
router's extraction, port budgets as the flow places     +15.1      +53.3
them (the view of the 1.0 route ECO)
sign-off's SPEF, the same budgets                        +9.1       +68.0
sign-off's SPEF, budgets placed again on it              +8.4       +68.0
sign-off's own timer on its SPEF (run of the extraction) +8.8
=======================================================  =========  =========

Of the 6.3 ps between the router's view and sign-off's on this layout, the
extraction explains 6.0 ps. Placing the port budgets again takes 0.7 ps more,
because the register clock pin nearest the mean arrival moves, and the two
timers differ by 0.4 ps the other way. In s04 the same gap was 5.4 ps on a
layout that differs only by the patch; the ending is the same kind, a lane input
captured in ``g_capture``.

The repair aims at 12 ps: 10 ps at FF plus a guard for the nets that it routes
again. A first try at the flow's 15 ps found 165 ends under it on sign-off's
parasitics and added 160 hold buffers and resized 25 cells, most of them on lane
inputs that already met 10 ps. At 12 ps one ending was short and got one
buffer; setup needed nothing. Routing and fill then ended with no marker.

Checks before the whole run
---------------------------

* Our own equivalence check proves the final netlist equal to the 1.1 RTL
  (``make equiv-final``, 65 s, exit 0).
* The scan shift simulation passes through all 16 chains with the new lengths
  (6 and 14: 779 flops, 11: 777).
* The layout targets and GDS layers pass (utilisation 60.1%, SLVT 1.6%, straps
  12.2% and 10.4% of M6 and M7 tracks, feed points unchanged).
