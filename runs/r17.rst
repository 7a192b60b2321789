r17: spare clusters and kept input buffers, the layout of release 2.1
=====================================================================

The 2.0 flow (synthesis and every repair at 1,000 ps, the same floorplan,
grid and tree settings) with two additions before global placement: 34 spare
clusters of 33 cells (1,126 spares with the four ``reg_clk`` flops of the
register port's two clusters), placed as fixed cells on a 40 um grid, and 568
kept input buffers (BUFx2), 407 of them in the strips past the macros. The
figures are from the flow's logs and stage reports, and the sign-off
parasitics columns from the last repair's own timing on the extraction that
sign-off made of the routed layout.

Two trials before it did not reach a route. The first placement stopped at the
new port check (527 ports flagged, design review K1): the check measured a lane
buffer's depth from the far macro row. After the fix, and with ``cd_ready``
placed beside its pin (K2), a placement with the spare flops as scan groups of
their own reached global route at +56.8 ps but stitched the chains as tours of
the clusters (K6). r17 carries the fixes of K1 to K8.

======================================  =============  =============  ============
Figure                                  r15 (2.0)      r17            r17 sign-off
                                                                      parasitics
======================================  =============  =============  ============
setup at SS, placement                  +39.3 ps       -87.3 ps
setup at SS, tree                       -41.5 ps       -21.4 ps
setup at SS, global route               +57.4 ps       +45.4 ps
setup at SS, routed                     +75.4 ps       +48.7 ps       +68.4 ps
hold at SS, routed                      +28.2 ps       +27.8 ps       +27.7 ps
hold at FF, routed                      +13.8 ps       +15.0 ps       +11.7 ps
global route over adjusted capacity     1,632 edges    2,903 edges    none over
                                                                      physical
detailed route markers                  0              0
cells / hold cells                      84,017/2,971   83,587/3,110
cells without the spares                               82,529
cell area                               12,668.9 um2   12,776.2 um2
cell area without the spares                           12,652.3 um2
utilisation                             59.8%          59.9%
SLVT share                              1.2%           1.6%
last repair, cells added                0              5
======================================  =============  =============  ============

The stage reports count core cells only, so the spares appear without their
68 tie cells (1,058 cells, 123.9 um2), and the hold cell count covers the
flow's ``hold*`` cells, not the 204 spare hold cells. Sign-off counts 83,704
placed cells and 12,781.4 um2 on the final layout (s17), after the last
repair, with the ties. The last repair added five hold cells for the five
fast-corner ends under its 12 ps aim on sign-off's parasitics; the +11.7 ps in
the table is from before it, and sign-off measured +14.5 ps after it (s17).

The worst path at placement and at the tree is the lane decode into
``u_ingress.result_error``, as in 2.0: the decode flops of lane 7 now sit
toward their fixed buffers at the east end of the strip. Repair after the tree
and global route bring it back within the aims.

The global route overflow over the adjusted capacity grew by 78%, most of the
growth (about three quarters) in the band's west part (x 20 to 80 um, y 100 to
120 um, where the ROB tags and pending compare and the dense clusters sit); the
2.0 hot spot at the west end of the macro rows grew too and still holds the
tightest gcell. Two clusters of the ROB head region (``spare_03`` and
``spare_12``) sit in the worst of it. Every edge still has free tracks and
detailed routing closed with no marker.

Spare counts passed at global placement, both stitches, placement, the tree
and its repair, global route, routed (after fill), the route ECO, the last
repair and the final export (1,126 planned, 0 missing, moved or resized).
Hold at the 72 spare scan inputs: +15.6 ps at FF after the tree, +15.9 ps after
the route ECO, +16.0 ps after the last repair. The port check passed at
placement, after the route ECO and after the last repair (568 inputs on their
kept buffers). Chains: 14 of 781 flops, one of 780, chain 15 (``reg_clk``) 69.
23 of the 72 spare scan inputs are fed by another spare: 21 the second flop of
a cluster's pair, and two from the neighbouring cluster.

Own checks on r17 (``make -k own-checks``): layout targets pass (utilisation
60.4%, SLVT 1.6%), no shape above M7, scan shift through all 16 chains (69 to
781 flops), final netlist equivalent to the RTL (96 s), spare check pass, with
95% of the logic cells within 33.6 to 34.7 um of a spare of each type and the
farthest 108 um away. ``make spare-check-probes``
failed the check on a copy with ``spare_07_nand2x1_1`` removed (``missing``)
and on one with its output joined to a logic net (``Y drives _000001_``), and
it failed all 34 clusters against a copy of the settings with one NAND2x1
fewer (``does not hold the cells of the settings``).
``make check-probes`` failed the port check on a buffer moved 20 um, on the
same move written into the plan too (``outside its place``), on a port joined
to its load beside the buffer and on an unread input joined to logic, and the
spare count on a spare moved, removed and resized.

The last repair's parasitics check now compares net names: it passed on both
files (85,743 of 85,743 routed nets) and failed on 2.0's SS file with
``cd_data[0]`` renamed (``leaves out 1 of 87125 routed nets``).

Sign-off's clock skew at 1 GHz is 47 ps against 37 ps in 2.0 (dev run of the
1 GHz configuration on r17); an independent reading traced most of it to two
gated pre-check subtrees, and 46.4 ps remain without the spare flops. The
worst setup path at 1 GHz is lane 2's decode into
``u_ingress.result_write[2]`` (+68.4 ps), 15 um from a cluster.

DEF digest of r17: 463d206f... (``build/pnr/final.def``).
