=============================
rpl_engine integration notes
=============================

``rpl_engine`` is the inbound IPsec ESP anti-replay and commit engine of one
200 Gb/s port. It is a hard block on ASAP7 with the metal stack cut to M7, laid
out flat with 22 SRAM macros and 83,704 placed cells (release 2.1),
286.038 um wide and 230.040 um tall. The chip carries four of them. What the block does at its
ports is specified in the *rpl_engine interface* document, and these notes
cover what the chip needs to place, connect, time, clock, test and supply it.

Every figure below names the run that it comes from. Release 2.3 is a second
metal-only change, on the 2.2 layout, that mends the register port after a
core reset (ID 0x52504C04), signed off with the release bars from a clean
checkout at both grades (s25, and s26 for the 1 GHz grade after a renewed
record); the section Release 2.3 gives what changed. Release 2.2 is a
metal-only change of the 2.1 layout that fixes the lane fault of design review
F2 (ID 0x52504C03), signed off with the release bars from a clean checkout at
both grades (s24, whose figures equal the records s20 at 850 MHz and s21 at
1 GHz); the section Release 2.2 gives what changed. Release 2.1 (r17) adds
spare cells and kept input buffers to a new layout of the 2.0 function and is
signed off with the release bars from a clean checkout at both grades (s16 at
850 MHz, s17 at 1 GHz); the section Release 2.1 gives its figures. Release 2.0
is a new layout of the 1.1 function (r15), closed at the 1 GHz speed grade,
recorded at both grades (s13 at 850 MHz, s12 at 1 GHz) and signed off with
the release bars from a clean checkout (s14 at 850 MHz, s15 at 1 GHz). The
section Release 2.0 gives its figures. The sections after the Release 1.1 section
describe the views, modes, extraction and constraints, which 2.0 keeps; their
figures are release 1.0's (r11, s04, h01) or 1.1's (e01, s06, h02), as each
table names.

Release 2.3
===========

Release 2.3 is a second metal-only change, made on the 2.2 layout. The cells,
their places, the fill, the ports, pin shapes, pin order, outline, grid, clock
trees and scan chains are 2.1's, as in 2.2. 12 more spares were rewired and 38
nets routed again, all in the metal and via layers M1 to M7; no base layer
changed and no clock net moved.

What changes at the ports
-------------------------

* The ID register reads 0x52504C04.
* After a core reset the core takes no register request for 31 or 32
  ``core_clk`` cycles, until the sweep has written its first 16 windows. An
  access that meets a core reset, or starts in that time, has ``reg_ack`` high
  within 12 ``reg_clk`` cycles of the first ``reg_clk`` edge after the reset,
  against 6 in 2.2.
* A write whose ``reg_ack`` rose before ``core_rst_n`` fell is never performed
  again after the reset, so ENABLE stays 0 after a core reset until software
  writes it. In 2.2 such a write could be performed again when ``reg_req`` was
  held after ``reg_ack``.
* ``reg_clk`` may run at periods from 5.0 ns to 9.6 ns (in 2.2 at any
  period of 5.0 ns or more), because the hold-off is counted in ``core_clk``
  cycles. Within that range an access whose ``reg_ack`` rose is never performed
  again, and with both resets applied together (``reg_rst_n`` falling before
  the core reset ends) no access whose ``reg_ack`` had not risen is in effect
  afterwards.
* Nothing else changes: dispositions, counts, the register map but for the
  ID, and timing budgets are 2.2's.

The masks
---------

The change cuts the same 13 metal and via masks as 2.2, from M1 to M7. Against
2.1 every other layer of the GDS is equal (``make eco-gds-diff``).

Spares
------

The mend took 12 spares in clusters 20, 09 and 00 (the specification, As
built in release 2.3). 1,063 spares are left, 22 clusters untouched, and eight
spare types lie farther than 40 um from the logic at the 95th percentile.

Figures
-------

The cells, clock tree, scan chains and grid are 2.1's (83,704 placed cells,
60.4% utilisation). Timing, power and IR at each grade, from sign-off's own
extraction of the changed layout:

=====================  ==========================  ==========================
Figure                 850 MHz (s25)               1 GHz (s25, s26)
=====================  ==========================  ==========================
setup, func, SS        +182.6 ps                   +6.6 ps
hold, func, SS         +28.3 ps                    +28.3 ps
hold, func, FF         +14.5 ps                    +14.5 ps
setup, shift, SS       +367.5 ps                   +191.5 ps
power                  122.7 mW                    143.2 mW
of it in the macros    110.5 mW (estimate)         129.5 mW (estimate)
IR drop, worst rail    1.59%                       1.86%
clock latency, SS      317 ps                      317 ps
clock skew             47 ps                       47 ps
clock slew             35 ps                       35 ps
wire length            1,263,459 um                1,263,459 um
nets rerouted          122                         122
DRC violations         0                           0
mutants, all           96.7%                       96.7%
mutants, control       95.0%                       95.0%
=====================  ==========================  ==========================

The register port's new paths (the sweep counter's decode, 165 um to the
register port, and the take and acknowledge gates) set no worst slack at
either grade. The hand-off views were not rebuilt for 2.3; ``make
eco-handoff`` writes them from the 2.3 layout, and no run has checked them.

Release 2.2
===========

Release 2.2 is a metal-only change of the 2.1 layout. The cells, their places
and the fill are 2.1's, and so are the ports, pin shapes, pin order, outline,
grid, feed points, clock trees and scan chains. 51 spares were rewired and 89
nets routed again, all in the metal and via layers M1 to M7; no base layer
changed and no clock net moved.

What changes at the ports
-------------------------

* The ID register reads 0x52504C03.
* A packet released with the dispatched bit at 1 was always transferred on
  ``dsp_*`` before its release. In 2.1 a lane fault on a packet whose word
  still waited behind a low ``dsp_ready`` released it first. Such a packet now
  waits at the head of the reorder buffer, and the packets behind it with it,
  until its word has been dispatched. A packet buffer that must work with 2.1
  and 2.2 tells them apart by the ID: from 0x52504C03 on, the bit at 1 also
  means that the dispatch came first.
* Nothing else changes: dispositions, counts, register map and timing
  budgets are 2.1's.

The masks
---------

The change cuts the 13 metal and via masks from M1 to M7. Every other layer of
the GDS, and the first metal inside the standard cells, equals 2.1's
(``make eco-gds-diff``). M1 and V1 change only where the router reaches the
pins of the rewired spares.

Spares
------

The fix took 51 spares in nine clusters (the specification, As built in
release 2.2, lists them), among them every BUFx4 of clusters 18, 21 and 23.
1,075 spares are left, 25 clusters untouched. Seven spare types now lie
farther than the grid's 40 um from the logic at the 95th percentile.

Figures
-------

The cells, clock tree, scan chains and grid are 2.1's (83,704 placed cells,
60.4% utilisation). Timing, power and IR at each grade, from sign-off's own
extraction of the changed layout:

=====================  ==========================  ==========================
Figure                 850 MHz (s20)               1 GHz (s21)
=====================  ==========================  ==========================
setup, func, SS        +182.6 ps                   +6.6 ps
hold, func, SS         +27.6 ps                    +27.6 ps
hold, func, FF         +14.5 ps                    +14.5 ps
setup, shift, SS       +367.5 ps                   +191.5 ps
power                  122.7 mW                    143.7 mW
of it in the macros    110.5 mW (estimate)         129.5 mW (estimate)
IR drop, worst rail    1.59%                       1.86%
clock latency, SS      317 ps                      317 ps
clock skew             47 ps                       47 ps
clock slew             35 ps                       35 ps
wire length            1,262,958 um                1,262,958 um
nets rerouted          89                          89
DRC violations         0                           0
mutants, all           96.7%                       96.7%
mutants, control       95.0%                       95.0%
=====================  ==========================  ==========================

The ``dsp_*`` outputs keep their 2.1 slack within 0.3 ps; the new compare starts at the ROB
head pointer and ends at the commit start. At 1 GHz its worst path, into the
C1 clock gate's enable, keeps +6.6 ps, 13.4 ps short of the closure's 20 ps
aim, against +131.2 ps in 2.1; the other paths through the commit start keep
+51 ps or more. Hold at every corner is 2.1's. The new wires beside clock nets
move clock arrivals by under 2 ps.

The hand-off views of 2.2 are built by ``make eco-handoff`` in the form of
2.1's (run h04).

Release 2.1
===========

Release 2.1 is the base-layer revision that makes the block ready for
metal-only changes after the chip's base-layer freeze. It keeps the 2.0
function (ID 0x52504C02), the ports, pin shapes, pin order and outline, both
grades and their constraints. Place and route are new (r17); the macro places,
the grid and its feed points are 2.0's.

Spare cells
-----------

The layout holds 34 clusters of spare cells, 1,126 cells in all, on a 40 um
grid over the standard-cell area and twice as dense beside the commit head,
the ROB head, the lane ingress, the pre-check and dispatch queue and the
register port. The specification (Floorplan, Spare cells) derives the set,
the pitch and the hold cells.

====================  ====================================================  ========
group                 cells (all ``_ASAP7_75t_L``)                          per
                                                                            cluster
====================  ====================================================  ========
ties                  TIELOx1 (drives every spare input), TIEHIx1           2
gates                 NAND2x1 2, NAND3x1, NOR2x1 2, NOR3x1, AND2x2 2,       23
                      AND3x1, OR2x2 2, OR3x1, AOI21x1, OAI21x1,
                      AOI22x1, OAI22x1, XOR2x2, XNOR2x2, INVx2 2,
                      INVx4, BUFx2, BUFx4
hold cells            HB1xp67 2, HB2xp67 2, HB3xp67, HB4xp67                6
scan flops            SDFHx1 2 on ``core_clk``; two more on ``reg_clk`` in  2
                      the register port's two clusters
====================  ====================================================  ========

Every spare is named ``spare_NN_TYPE_K`` (flops ``spare_NN_flop_K`` and
``spare_NN_reg_flop_K``), fixed in place and protected, with its inputs on the
cluster's low tie ``spare_NN_low`` and its outputs open. ``build/pnr/spares.tsv``
lists each with its cell, place and clock. A metal-only change uses a spare by
cutting its inputs from the tie net and wiring them and its output to the
logic on metal. The spare flops are clocked from the root branch of their
clock's tree, sit in the scan chains (chains 0 to 14, chain 15 for
``reg_clk``) with SE on ``scan_en`` and D on the tie. A fix that uses one as a
register wires its D through a spare gate, which makes the synchronous reset,
and may move its clock to a nearby leaf by metal. Its scan connection stays,
so the chains keep their length. Two limits follow from the cells. A spare
flop has only the inverted output (QN) and a free-running clock, so a bit
that must hold its value takes a spare AOI22 or OAI22 as a hold mux in front
of D; a cluster has two flops and one of each, so a gated change of four bits
spans two or three clusters. The cluster's low tie drives about 60 inputs on
one routed net, and a fix cuts its spare's inputs from that net; the spares
and the tie nets are protected in the database, so the ECO lifts that
protection first. Neither step was tried on the layout. 95% of the logic cells lie within 35 um of
a spare of each type (r17); the macro channels are outside the grid, and the
farthest cell is 108 um from a cluster.

Input buffers
-------------

Every input that drives logic now reaches exactly one BUFx2_ASAP7_75t_L first,
568 inputs in all, so the chip's timing model sees the same first cell on
every input. The buffers are fixed before global placement and kept: beside
the pin on the west edge, on the south edge west of the macro rows, for
``dsp_ready`` and for ``cd_ready``, and in a strip of three rows past the
macros at the pin's x for the 392 lane inputs and 15 scan inputs. Hold cells
follow the buffer where a path needs them. ``core_clk`` and ``reg_clk`` go to
the tree unbuffered, and the 25 unread inputs (``reg_addr[1:0]``,
``reg_wdata[31:9]``) drive nothing. Outputs are as in 2.0: each output port
is driven by its own buffer, or a tie for the reserved ``cd_data`` bits.

Figures
-------

==============================  ====================  ====================
Item                            Release 2.1 (r17)     without the spares
==============================  ====================  ====================
Placed cells                    83,704 (s17)          82,578
Cell area                       12,781.4 um2 (s17)    12,654.5 um2
Utilisation                     60.4% of the core     60.2%
Hold cells                      3,115 (2,971 in 2.0)  3,115
SLVT share                      1.6%                  1.6%
Clock tree cells                1,762
Scan chains                     16                    16
==============================  ====================  ====================

Chains 0 to 14 hold 780 or 781 flops each and chain 15 holds 69, the spare
flops included.

Timing, power and IR at each grade, from sign-off's own extraction:

=====================  ==========================  ==========================
Figure                 850 MHz (s16)               1 GHz (s17)
=====================  ==========================  ==========================
setup, func, SS        +198.9 ps                   +68.4 ps
hold, func, FF         +14.5 ps                    +14.5 ps
setup, shift, SS       +367.6 ps                   +191.6 ps
power                  122.7 mW                    143.7 mW
of it in the macros    110.5 mW (estimate)         129.5 mW (estimate)
IR drop, worst rail    1.59% (11.1 mV)             1.86% (13.0 mV)
clock latency, SS      317 ps                      317 ps
clock skew, slew       47 ps, 35 ps                47 ps, 35 ps
=====================  ==========================  ==========================

``make handoff`` writes the views of the 2.1 layout in the same form as
2.0's, but they were not built and checked for this release (no ``make
handoff-check`` or ``handoff-readback`` run on 2.1); the port figures in the
later sections are 2.0's or earlier.

The power figures include the spares. In the 1 GHz power run the spare cells
draw 0.088 mW: 0.087 mW in the clock pins of the 72 spare flops and 1.2 uW of
leakage, so the block without them would draw about 143.6 mW. The tree
buffers that drive the spare flops are not separated.

Release 2.0
===========

The chip uses one layout at two grades. Each grade has its own constraints,
four SDC files of the hand-off each, and the same abstract, netlist, timing
models and parasitics.

=====================  ====================  ====================
Item                   850 MHz               1 GHz
=====================  ====================  ====================
``core_clk`` period    1.176 ns              1.000 ns
``pd_*``, ``cd_*``     470 ps                400 ps
``dsp_*``              530 ps                451 ps
``lr*`` inputs         590 ps                502 ps
``reg_*``              2.0 ns on reg_clk     2.0 ns on reg_clk
Shift mode             10 ns, 2.0 ns ports   10 ns, 2.0 ns ports
Throughput             425 Mpps              500 Mpps
Macro power            3.0 / 1.5 mW          3.53 / 1.77 mW
=====================  ====================  ====================

What stays as in 1.0 and 1.1: ports, pin shapes, pin order and outline,
which the frozen check of each configuration compares with the rebuilt 1.0
layout (s12, s13), and the grid with its feed points, which ``make
power-sources`` writes unchanged from the 2.0 floorplan. The macro places and
the floorplan settings are 1.0's. We did not compare the 2.0 abstract with
1.1's byte for byte; its pins are the frozen ones.

What changed inside: the layout is new, placed and routed from a netlist
synthesised at 1,000 ps.

==============================  ==============================================
Item                            Release 2.0 (r15)
==============================  ==============================================
Synthesised cells               67,486 (66,722 in 1.1)
Placed cells                    84,061 (84,405 in 1.1)
Clock tree cells                1,754 (the same settings as 1.0)
Hold cells                      2,971: 201 before 226 SRAM input pins, 981
                                before 959 scan inputs, 1,789 elsewhere
SLVT share                      1.2% (1.6% in 1.1)
Utilisation                     60.2% of the core
Scan chains                     16; chains 0, 3, 8, 12, 13 and 14 have 777
                                flops, chains 1 to 2, 4 to 7 and 9 to 11 have
                                776, chain 15 has 65
==============================  ==============================================

Timing at each grade, worst slack in ps. Internal timing is sign-off's (s13
at 850 MHz, s12 at 1 GHz, on its own extraction); flat timing is the hand-off
netlist with the hand-off SPEF and each mode's stand-alone SDC in a plain
timer (h03, on the router's extraction). The timing model reads back within
10 ps of flat timing at both grades (h03).

=========  ======  ======  ================  ================  ============  ============
grade      mode    corner  setup, sign-off   hold, sign-off    setup, flat   hold, flat
=========  ======  ======  ================  ================  ============  ============
850 MHz    func    SS      +180.4            +30.5             +180.2        +30.6
850 MHz    func    FF      +340.6            +13.5             +342.0        +15.0
850 MHz    shift   SS      +333.2            +30.5             +318.3        +30.6
850 MHz    shift   FF      +711.4            +13.5             +704.9        +15.0
1 GHz      func    SS      +87.2             +30.5             +80.6         +30.6
1 GHz      func    FF      +252.6            +13.5             +254.0        +15.0
1 GHz      shift   SS      +157.2            +30.5             +142.3        +30.6
1 GHz      shift   FF      +535.4            +13.5             +528.9        +15.0
=========  ======  ======  ================  ================  ============  ============

At 1 GHz the worst setup path runs from the bypass entries of the commit loop
(``u_commit.g_bypass[0].entry_top[7]``) to ``u_commit.c3_set``; at 850 MHz it
is the lane input ``lr6_valid`` into its clock gate enable. The worst hold is
a lane input at every corner in sign-off, ``lr3_data[19]`` at SS and
``lr2_data[4]`` at FF, and in the flat timing at FF a scan input, padded to
exactly the flow's 15 ps aim. The worst SRAM read at SS at 1 GHz has +122.8 ps
(design review G9), so it passes with a macro clock to output up to 1.66 times
the typical view's.

Power and IR on the bench's workload, every macro accessed each cycle:

=====================  ==========================  ==========================
Figure                 850 MHz (s13)               1 GHz (s12)
=====================  ==========================  ==========================
power                  122.4 mW                    143.3 mW
of it in the macros    110.5 mW (estimate)         129.5 mW (estimate)
IR drop, worst rail    1.59% (11.1 mV)             1.86% (13.0 mV)
clock latency at TT    330 ps                      330 ps
clock skew, slew, TT   37 ps, 36 ps                37 ps, 36 ps
=====================  ==========================  ==========================

Release 1.1
===========

What changed at the ports:

* ``cd_data[12]`` is the dispatched bit of the commit descriptor (see the
  interface document, Commit descriptor and Dispositions). In 1.0 a tie cell
  drove it low; in 1.1 a port buffer like its neighbours' drives it from the
  release queue.
* The ID register reads 0x52504C02.
* Nothing else: ports, pin shapes, pin order, outline, grid and feed points are
  those of 1.0, which the sign-off command's frozen check confirms against the
  rebuilt 1.0 database (s06). The abstract and the feed point list are
  therefore unchanged apart from the new port buffer behind ``cd_data[12]``.

What changed inside:

==============================  ===============================================
Item                            Release 1.1 (e01, s06)
==============================  ===============================================
Cells added                     51: seven scan flops of the flag, 42 gates, the
                                port buffer of ``cd_data[12]``, one hold buffer
Cells removed                   10: the tie of ``cd_data[12]``, seven gates and
                                two buffers of the old ID read cones
Cells moved or resized          none
Nets routed again               219
Placed cells                    84,405 (84,364 in 1.0)
Scan chains                     chains 6 and 14 have 779 flops, chain 11 has
                                777; the others are as in 1.0
==============================  ===============================================

Each new flop hangs on the clock net of the nearest flop of its own clock gate
and sits in the scan chain just ahead of that flop, so the clock tree gained
seven sinks and no buffer. The traced chain list of the hand-off has the new
lengths.

Timing before and after, worst slack in ps. Internal timing is sign-off's
(s04 and s06); port timing is the worst port of each mode and corner in flat
timing on the hand-off SPEF and SDC (h01 on 1.0, h02 on 1.1):

======  ======  ===============  ===============  ===================  ===================
mode    corner  setup, s04/s06   hold, s04/s06    port setup, h01/h02  port hold, h01/h02
======  ======  ===============  ===============  ===================  ===================
func    SS      +68.8 / +68.8    +15.7 / +21.4    +127.6 / +126.2      +22.8 / +21.4
func    FF      +348.3 / +347.5  +9.6 / +12.5     +347.8 / +348.6      +15.0 / +15.5
shift   SS      +285.2 / +285.2  +15.7 / +21.4    +777.1 / +775.8      +22.8 / +21.4
shift   FF      +699.6 / +699.6  +9.6 / +12.5     +940.6 / +941.5      +15.0 / +15.5
======  ======  ===============  ===============  ===================  ===================

The ECO repaired hold on sign-off's own parasitics, which lifted the fast
corner's worst hold from +9.6 to +12.5 ps with one buffer, on
``lr3_data[37]``; that port's setup fell by 22.7 ps (SS, h02) and stays
+329.0 ps. The ports whose registers share a clock net with a new flop moved
by up to 25 ps because those nets were routed again (``cd_data[0]`` hold at SS
+192.8 to +218.1 ps). ``cd_data[12]`` is timed for the first time: +306.3 ps
setup and +230.3 ps hold at SS, +476.8 and +113.7 ps at FF (h02).
The read-back of the timing model passes again within 10 ps of flat timing
(h02), and each stand-alone SDC reads cleanly.

Views
=====

``make handoff`` writes the views into ``build/handoff`` from the final layout.
It never rebuilds the layout itself when called with ``-o build/pnr/final.def
-o build/pnr/final.gds``.

==================================  ==================================================
file                                content
==================================  ==================================================
``rpl_engine.gds``                  routed layout with the cells merged, M1 to M7
``rpl_engine.lef``                  abstract: signal pins on the edges, VDD and VSS on
                                    the M7 straps, obstruction over the whole block on
                                    M1 to M7
``rpl_engine.v``                    final netlist with the scan chains stitched, the
                                    clock tree and the hold cells
``rpl_engine_SS.lib``               timing model at SS (0.63 V, 100 C)
``rpl_engine_FF.lib``               timing model at FF (0.77 V, 0 C)
``rpl_engine_SS.spef``              parasitics for SS
``rpl_engine_FF.spef``              parasitics for FF
``rpl_engine_func_SS.sdc``          constraints of the functional mode at SS
``rpl_engine_func_FF.sdc``          constraints of the functional mode at FF
``rpl_engine_shift_SS.sdc``         constraints of the scan shift mode at SS
``rpl_engine_shift_FF.sdc``         constraints of the scan shift mode at FF
``rpl_engine_func_1ghz_SS.sdc``     the same four files for the 1 GHz grade
``rpl_engine_func_1ghz_FF.sdc``
``rpl_engine_shift_1ghz_SS.sdc``
``rpl_engine_shift_1ghz_FF.sdc``
``rpl_engine_scan.tsv``             the 16 scan chains traced through the netlist
``rpl_engine_feed_points.tsv``      the M7 feed points of VDD and VSS
``trim_stack.tcl``                  the script that cuts the kit's platform to M7
==================================  ==================================================

Each timing model and each SPEF comes from a session that loads one corner
only. With both corners loaded the fast model was given the slow clock to
output delay, which would hide hold misses at the chip. The models are written
from the flow's constraints, which leave ``scan_en`` and ``test_mode`` free, so
one model carries the arcs of both modes. The flow's constraints are the 1 GHz
grade's; the model's arcs are delays and checks, which hold at either grade,
and each grade's SDC gives its own period and budgets.

Corners and modes
-----------------

The block is timed at SS (0.63 V, 100 C) for setup and at SS and FF (0.77 V,
0 C) for hold, with 5% OCV on cells and nets and 10% on the macros, 35 ps of
setup and 8 ps of hold uncertainty. There are two modes:

======  =========  ===========  ==================================================
mode    scan_en    test_mode    clocks
======  =========  ===========  ==================================================
func    0          0            core_clk 1.176 ns (850 MHz) or 1.000 ns (1 GHz
                                grade), reg_clk 5.0 ns, asynchronous to each other
shift   1          1            both clock ports at 10 ns
======  =========  ===========  ==================================================

Extraction
----------

The SPEFs come from the router's extraction with the platform's RC rules cut to
seven layers, and the timing models are timed on those same parasitics. The
platform has a single set of RC rules, so the SS and FF files hold the same
parasitics and the corners differ in the cells' delays only.

Sign-off extracts on its own with OpenRCX, and reads the same trimmed rules at
every corner. On r11 it reads 6.2% less capacitance in total than the hand-off
SPEF (277.6 against 296.1 pF) and 11% less on the median net, and puts 40% of it
to ground against the router's 60% (h01, ``scripts/extraction/compare_spef.py``
on the two SS files). Wire resistance agrees to the digit, and the fitted via
resistance within 0.7 ohm a cut. Run x01 traced this split to the two
extractors, not to the rules. Either extraction represents the seven-layer
stack, and neither was checked against a field solver. The hand-off views take
the router's, which gives the paths more delay than sign-off's, so their setup
slack is lower and their hold slack higher. Timing closes on both (see Timing
below).

Timing
------

``make handoff-timing`` times the hand-off netlist with the SPEF and the
hand-off SDC of each mode and corner in a plain OpenSTA session. It fails on
any warning or error while reading, on a missing or empty input and on a
negative slack. Worst slack in ps, on the hand-off SPEF (h01) and in sign-off
with its own extraction (s04):

======  ======  ===========  ===========  ===========  ===========
mode    corner  setup, h01   setup, s04   hold, h01    hold, s04
======  ======  ===========  ===========  ===========  ===========
func    SS      +53.3        +68.8        +22.8        +15.7
func    FF      +347.8       +348.3       +15.0        +9.6
shift   SS      +271.6       +285.2       +22.8        +15.7
shift   FF      +693.4       +699.6       +15.0        +9.6
======  ======  ===========  ===========  ===========  ===========

The worst setup path of the functional mode at SS runs from
``u_ingress.g_capture[4].decode_q[9]`` to ``u_ingress.result_error`` in both.
The worst hold paths are lane result inputs into their capture flops, from
``lr7_data[4]`` at SS and ``lr6_data[47]`` at FF on the hand-off SPEF, and
``lr3_data[37]`` at both corners in sign-off. In the shift mode the worst setup
paths cross from ``reg_clk`` to ``core_clk`` (``u_reg_port.cap_wdata`` into
``u_rob``) under the max delay of one ``core_clk`` period.

The router placed 3,227 hold cells (r11): 60 before 60 SRAM input pins, 1,050
before 1,013 scan inputs and 2,117 on other paths. Its last hold repair pads
every end under 15 ps at FF on its own extraction, which is why the worst FF
hold on the hand-off SPEF is exactly +15.0 ps.

Constraints
-----------

The port budgets count from the mean clock arrival at the block's registers.
Our constraints express that with a reference pin, a register clock pin near the
mean, which the chip cannot use. The hand-off SDCs therefore give every port
delay as a plain number from the clock port, one file for each mode and corner,
because the mean arrival differs between SS and FF. The timer counts a max
delay from the reference pin's late arrival and a min delay from its early one.
An input's max delay is thus the budget plus the late arrival and its min delay
the early arrival. An output's max delay is the budget less the late arrival
and its min delay the early arrival negated. On r11 (h01):

==========  ======  ===================================  ==================  ==================
clock       corner  reference pin (CLK of)               late arrival (ps)   early arrival (ps)
==========  ======  ===================================  ==================  ==================
core_clk    SS      ``u_precheck.p2_handle[45]``         353.5               304.9
reg_clk     SS      ``u_reg_port.reg_rdata[2]``          106.3               86.9
core_clk    FF      ``u_reg_port.replay_count[16]``      213.0               182.9
reg_clk     FF      ``u_reg_port.reg_rdata[0]``          60.5                50.4
==========  ======  ===================================  ==================  ==================

For example ``pd_data`` carries ``-max 823.489`` and ``-min 304.886`` from
``core_clk`` at SS, and ``cd_data`` carries ``-max 116.511`` and ``-min
-304.886``. The files keep the driving cell (BUFx4_ASAP7_75t_L) and the 5 fF
load of the budgets, the case analysis of the mode, the derates and the
exceptions, and source nothing.

``make handoff-check`` reads each of them into a plain OpenSTA session with the
hand-off netlist and SPEF of its corner. It fails on any warning or error while
reading (an object that matches nothing, an unknown command, a net missing from
the SPEF), on a reference pin or helper left in the file, and where
``check_setup`` finds other unconstrained ends than the source constraints do.
All four files pass, and their port slacks agree with those of the reference
pins within 0.01 ps (h01). Given a copy of the SS functional file with one line
naming a port that the block does not have, the check failed as it should
(h01)::

  FAIL read: Warning 366: bad_func_SS.sdc line 803, port 'pd_data[128]' not found.
  SDC check FAIL: bad_func_SS.sdc, 1 problems

Shift mode needs one setting in the chip's timer. OpenSTA stops the clock at a
clock gate whose SE is held at 1 while its ENA is unknown, because the falling
arc from CLK to GCLK of ICGx1_ASAP7_75t_L carries the condition ``(ENA) + (!ENA
* SE)``. With the kit's libraries the shift mode clock then reaches only 109 of
the 11,641 core_clk registers and 11 of the 67 reg_clk registers, and leaves
all 16 scan inputs untimed (h01). Our timing sessions read copies of the
sequential libraries with that one condition removed, as the sign-off command
does, and then reach every register. The chip needs the same, or a timer that
evaluates the condition fully.

Pins and edges
==============

Every signal pin lies on the die edge, 70 to 84 nm deep, on a track clear of the
power straps of its layer. The layers are those that run across the edge, with
M7 added where a pin has to cross a macro row. Positions and layers are those
of the final DEF of r11.

=====  =====================================  ======  ============  =============================
edge   ports                                  pins    layer         position along the edge (um)
=====  =====================================  ======  ============  =============================
west   ``pd_valid``, ``pd_ready``,            130     M4            y 20.7 to 209.3
       ``pd_data``
north  ``dsp_valid``, ``dsp_ready``,          130     M5            x 4.2 to 65.5
       ``dsp_data``
north  ``lr0_*`` to ``lr7_*``                 392     M5 and M7     x 70.0 to 283.8
                                                      in turn
east   ``cd_valid``, ``cd_ready``,            130     M6            y 85.3 to 144.7
       ``cd_data``
south  register port, ``scan_in[15]``,        85      M5            x 2.3 to 57.4
       ``scan_out[15]``
south  ``core_clk``, ``core_rst_n``,          6       M5            x 58.6 to 67.0
       ``reg_clk``, ``reg_rst_n``,
       ``scan_en``, ``test_mode``
south  ``scan_in[14:0]``, ``scan_out[14:0]``  30      M5 and M7     x 73.3 to 280.5
=====  =====================================  ======  ============  =============================

The clock pins are ``core_clk`` at x = 58.6 um and ``reg_clk`` at x = 61.9 um,
both on M5 at the south edge. The pin shapes are 0.024 x 0.084 um on M5,
0.084 x 0.024 um on M4, 0.070 x 0.032 um on M6 and 0.032 x 0.070 um on M7.

The core sits 1.08 um inside the die on every side, so no cell lies nearer the
edge than that. The two macro rows are flush with the north and south core
edges, with a halo of 1 um around each macro. The power straps end 1.07 um
inside the north and south die edges. The abstract obstructs M1 to M7 over the
whole block, and the stack has no layer above M7, so no chip wire crosses the
block. The chip's wires reach the pins from outside the outline.

Interfaces and budgets
----------------------

============================  =====  ==================  ===================
interface                     edge   clock               budget, in and out
============================  =====  ==================  ===================
parser descriptors            west   core_clk            0.47 ns
dispatch                      north  core_clk            0.53 ns
lane results (inputs only)    north  core_clk            0.59 ns
commit descriptors            east   core_clk            0.47 ns
register port                 south  reg_clk             2.0 ns
clocks, resets, test          south  shift clocks        2.0 ns in shift
============================  =====  ==================  ===================

Each budget is the delay outside the block, counted from the mean clock arrival
at the block's registers, with a BUFx4_ASAP7_75t_L LVT driver and a 5 fF load.
The min delays are 0. In the functional mode ``scan_in`` and ``scan_out`` are
false paths, and each reset pin is bounded by a max delay of one period of its
clock that ignores clock latency.

The engine takes a packet's lane result at least 2B + 4 ``core_clk`` edges (8
at B = 2) before its release on ``cd_*``, but never sees the lane's output to
the packet buffer. Where the buffer frees a lane output at a release with the
dispatched bit set, the chip must deliver that output to the buffer by the
release (*rpl_engine interface*, section Dispositions).

Clocks
======

The chip drives ``core_clk`` and ``reg_clk`` directly, and the block has no
clock output. Both trees were built by the router and balanced for the
registers, with the SRAM clock pins hung on the register tree. Measured at every
register clock pin but the macros', on r11 with the hand-off SPEF (h01):

=========  ======  =========  ===========  =========  ===========  ============
clock      corner  registers  earliest     mean       latest       spread of
                              (ps)         (ps)       (ps)         means (ps)
=========  ======  =========  ===========  =========  ===========  ============
core_clk   SS      11,641     279.6        329.2      380.8        57.6
reg_clk    SS      67         85.4         96.4       107.2        2.6
core_clk   FF      11,641     168.9        198.0      234.2        36.7
reg_clk    FF      67         49.1         55.4       61.5         2.5
=========  ======  =========  ===========  =========  ===========  ============

Earliest is the early arrival with the 5% derate, latest the late one, and mean
the mean of each pin's midpoint, which is what the budgets count from. The
spread is that of the midpoints, the skew the chip sees across the block.

The router's report on the routed stage of r11, with its own extraction, takes
the late arrival at SS and the early one at FF at 11,663 register clock pins. It
gives ``core_clk`` an insertion delay of 317.1 to 381.0 ps at SS (mean 353.4 ps,
skew 63.9 ps) and 167.8 to 201.6 ps at FF (skew 33.7 ps), and ``reg_clk`` 104.3
to 107.2 ps at SS and 49.1 to 52.4 ps at FF. Its SS mean is a late arrival, so
it lies above the mean of midpoints in the table. The 22 SRAM clock pins lie
15.2 to 36.3 ps before the registers' mean late arrival at SS (r11). Sign-off
measured the mean ``core_clk`` arrival at 328.6 ps at SS and 198.7 ps at FF with
a skew of 51.7 ps and 38.1 ps, the mean ``reg_clk`` arrival at 97.2 ps and 55.8
ps, and held the registers on port paths within 23.9 ps of the mean (s04, its
own extraction).

The chip must balance its own registers that talk to the block against the
block's mean arrival, not against the clock pin. A chip register whose clock
arrives at the time of the block's ``core_clk`` pin plus 329.2 ps at SS meets
the budgets as written. The mean moves from 329.2 ps at SS to 198.0 ps at FF,
so a neighbour balanced at SS must be checked for hold at FF with the FF files.
``reg_clk`` is asynchronous to ``core_clk`` inside the block and needs no
balance against it.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low. Each is sampled by a two-flop
synchroniser in its own domain, for assertion and release, so every port output
changes only on a clock edge. Both clocks must run during a reset.

==============  ==========================  ==================================================
reset           minimum length              what it does alone at the ports
==============  ==========================  ==================================================
``core_rst_n``  4 ``core_clk`` cycles       ``pd_ready``, ``dsp_valid`` and ``cd_valid`` fall
                                            just after the second edge that samples the reset
                                            low, so transfers can still complete at those two
                                            edges. Packets in flight are lost, and lane
                                            results for earlier tags raise RESULT_ERROR.
                                            ``pd_ready`` stays low until the window sweep has
                                            ended (512 to 516 cycles after the reset) and
                                            software has set ENABLE. The register port keeps
                                            running and completes a pending access after the
                                            reset.
``reg_rst_n``   4 ``reg_clk`` cycles        ``reg_ack`` is low and no request is taken. The
                                            core and its traffic are not affected, and an
                                            access already passed to the core completes there
                                            without an acknowledge.
==============  ==========================  ==================================================

The resets may be applied alone or together, in any order and from any state.
The interface document (section Resets) gives the edge by edge behaviour and the
access bounds after a reset. In test, ``test_mode`` holds both synchroniser
outputs released. The reset pins have no fixed phase, so each is bounded by one
period of its clock to the synchroniser's first stage and has no hold check.

Test
====

``scan_en`` and ``test_mode`` must be held low in functional operation and high
while the chains shift, with both clocks at 100 MHz. The block is fully scanned
with 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain 15 holds the
``reg_clk`` flops and is shifted by ``reg_clk``, and chains 0 to 14 hold the
``core_clk`` flops. The macros and the four reset synchroniser flops are in no
chain.

Traced through the final netlist of release 1.1 from each ``scan_in`` to its
``scan_out`` (h02, ``rpl_engine_scan.tsv``):

=========  ==========  =======  ========
chain      clock       flops    inverted
=========  ==========  =======  ========
0          core_clk    776      yes
1          core_clk    775      yes
2 to 5     core_clk    776      no
6          core_clk    779      yes
7 to 10    core_clk    776      no
11         core_clk    777      no
12, 13     core_clk    776      no
14         core_clk    779      yes
15         reg_clk     65       yes
=========  ==========  =======  ========

That is 11,711 flops. The scan flops (SDFHx1 to SDFHx4) have an inverting
output, and some scan connections pass through inverters, most of them added by
the router's timing repair. A chain delivers its pattern inverted where the
flops and inverters on it add up to an odd number. The three flops that the
1.1 ECO put into chains 6 and 14 and the one in chain 11 changed the polarity
of those three chains against release 1.0 (h01: chains 0, 1, 11 and 15
inverted). Which chains are inverted can change from one layout to the next, so
the test program must take the polarity of each chain from the
``rpl_engine_scan.tsv`` of the same release.

The lengths agree with those that the ECO reported after stitching the new
flops, and a shift simulation of the final netlist passed every chain and found
the same five chains inverted (own checks before s06, on e01). Capture, with ``test_mode`` high and ``scan_en`` low, was
not timed as a mode of its own. It differs from the functional mode in the reset
synchronisers, which ``test_mode`` holds released.

Power
=====

Grid
----

M1 and M2 carry the rails along the rows. M5 straps run vertically over the
cells and the macros, whose supply pins are M4 bars, M6 straps run horizontally,
and M7 straps run vertically as the top layer. Figures from the grid script and
the final DEF of r11:

=====  ==========  ==========  ==================  ==============  ===============
layer  direction   width (um)  pitch per net (um)  straps per net  share of tracks
=====  ==========  ==========  ==================  ==============  ===============
M1     rows        0.018       0.54                one rail for
                                                   two rows
M2     rows        0.018       0.54                as M1
M5     vertical    0.120       3.6                 81 VDD, 80 VSS
M6     horizontal  0.288       7.296               31              12.2%
M7     vertical    0.544       13.568              21              10.4%
=====  ==========  ==========  ==================  ==============  ===============

The M6 and M7 shares are the own check after s04 (434 of 3,561 and 462 of 4,436
tracks), against the limit of 25%. The VDD and VSS straps of M7 alternate,
6.8 um apart.

The chip feeds VDD and VSS on the M7 straps. We take 88 feed points per net, on
every second strap of each net (27.1 um apart across the straps) at eight
heights 28.5 um apart along them, so no point is more than 30 um from the next.
The list is in ``build/pnr/feed_points.tsv``, copied to
``rpl_engine_feed_points.tsv``, and the same points are the power sources of
the sign-off settings that both grades share (``signoff/block.toml``, ``[power]``
sources).
The chip grid must connect to the block's M7 straps at least at these points,
and the drop of the chip grid up to them adds to the block's own.

Static IR drop
--------------

Release 2.0's figures at both grades are in the Release 2.0 section; this
section gives release 1.0's. From the sign-off run s04, at TT (0.70 V) on the bench's workload run
(``test=workload,seed=1``), with ideal supplies at the 88 feed points of each
net:

=====  ==========  ========  ===================================================
rail   drop        limit     worst point
=====  ==========  ========  ===================================================
VDD    1.59%       3%        11.1 mV at ``u_rob.u_desc_hi.u_macro``
                             (276.6, 125.9 um)
VSS    1.54%       3%        10.8 mV at ``u_rob.u_desc_lo.u_macro``
                             (276.6, 101.9 um)
=====  ==========  ========  ===================================================

The analysis assumes every macro accessed in every cycle, at 3 mW for each
256x128 macro and 1.5 mW for each 256x64 or 128x64 macro. The cells draw what
the workload's activity gives them. The drop is worst at the two ROB descriptor
macros at the east end, which sit between M7 straps near the block's east edge.

The power figure of s04 is 122.6 mW, of which 110.5 mW is in the macros. The
sign-off command adds the stated figure to each macro on top of the power that
its Liberty view gives at the workload's activity:

==========================================================  =========
part                                                        mW
==========================================================  =========
stated figures, 16 x 3.0 + 4 x 1.5 + 2 x 1.5                57.0
internal power of the macros' views (22 x 2.3)              50.6
leakage of the macros' views (22 x 0.13)                    2.8
switching at the macro pins                                 0.1
macros                                                      110.5
standard cells, clock tree included                         12.1
block                                                       122.6
==========================================================  =========

The stated figures stand for the macros' access power, and the views' own
internal power comes on top of them, so the macro figure and the drop err high.

Metal stack
===========

The chip's stack ends at M7. ``trim_stack.tcl`` builds the platform from the
installed kit: it copies the kit's platform and removes every layer above M7
from the technology LEF, with every via and via rule that names one of them,
and removes the same layers from the routing tracks, the layer and via RC of
the estimates and the extraction rules (a table goes if its metal or a metal
that it lies under is above M7). It changes no other value, so the kit's DRC
and LVS decks apply as shipped. The GDS of r11 has no shape on M8, M9, V7, V8
or V9 (own check after s04).

What rests on estimates
=======================

* The macros have a typical timing view only. At SS and FF their delays are
  the typical ones with a 10% derate, and every path into or out of a macro is
  an estimate. The worst hold path into a macro has 14.2 ps of slack at FF
  (s04, into ``u_store.g_bank[0].g_slice[1].u_pre_win.u_macro``).
* The macros' power is what their views and the stated access figures give,
  and the activity comes from a simulation without cell delays, so glitch power
  is left out.
* SS and FF share one set of RC rules.

Not run
=======

* The sign-off DRC ran on 140 of the die's 696 windows, as the command does for
  a die of this size (s04).
* No timing with ``test_mode`` high and ``scan_en`` low (capture), and no
  timing of the block inside a chip.
* LVS traced the GDS's metal and vias to the cells' pins with the macros as
  black boxes. ASAP7 has no LVS deck, so no device was extracted.

Timing model read-back
======================

``make handoff-readback`` loads what chip integration gets: the technology LEF,
the abstract, the timing model of one corner and a top netlist with one
instance of the block, whose pins it takes from the abstract. It then reads the
hand-off SDC of the mode and corner and times the ports. The same SDC is timed
flat on the hand-off netlist and SPEF (``make handoff-check``), and the source
constraints with their reference pins on the final layout.

Worst port slack of each interface in the functional mode, in ps. "Flat, pin"
is the source constraints with their reference pins, "flat, SDC" the hand-off
SDC on the netlist and SPEF, "model" the hand-off SDC on the timing model, all
with the router's extraction (h01). The sign-off column is s04 with its own
extraction. For an output it is exact. For an input it is the worst of the
endpoints whose worst path starts at that input, which can miss a path.

=====================  ==========  ========  =========  =========  ======
ports                  check       sign-off  flat, pin  flat, SDC  model
=====================  ==========  ========  =========  =========  ======
pd_valid, pd_data      setup SS    +142.0    +127.6     +127.5     +122.9
pd_ready               setup SS    +213.7    +207.0     +207.0     +203.8
dsp_valid, dsp_data    setup SS    +185.5    +174.4     +174.4     +171.6
dsp_ready              setup SS    +220.5    +214.0     +214.0     +214.1
lrN_valid, lrN_data    setup SS    +190.3    +178.4     +178.4     +177.3
cd_valid, cd_data      setup SS    +249.3    +245.5     +245.5     +241.9
cd_ready               setup SS    +152.3    +150.1     +150.1     +151.3
reg_* inputs           setup SS    +2746.6   +2744.6    +2744.6    +2743.7
reg_ack, reg_rdata     setup SS    +2779.4   +2779.3    +2779.3    +2778.2
core_rst_n, reg_rst_n  setup SS    +778.8    +777.1     +777.1     +1057.8
pd_valid, pd_data      hold SS     +31.6     +33.3      +33.3      +31.4
lrN_valid, lrN_data    hold SS     +15.7     +22.8      +22.8      +23.5
cd_ready               hold SS     +56.4     +56.3      +56.3      +47.0
reg_* inputs           hold SS     +40.2     +41.1      +41.1      +40.6
pd_valid, pd_data      hold FF     +13.6     +15.0      +15.0      +12.9
pd_ready               hold FF     +135.1    +136.6     +136.6     +138.5
dsp_valid, dsp_data    hold FF     +48.3     +50.2      +50.2      +51.9
dsp_ready              hold FF     +64.2     +61.4      +61.4      +60.4
lrN_valid, lrN_data    hold FF     +9.6      +15.0      +15.0      +13.3
cd_valid, cd_data      hold FF     +52.5     +52.4      +52.4      +54.1
cd_ready               hold FF     +27.7     +27.2      +27.2      +21.9
reg_* inputs           hold FF     +15.4     +15.5      +15.5      +14.8
reg_ack, reg_rdata     hold FF     +36.9     +37.3      +37.3      +37.7
=====================  ==========  ========  =========  =========  ======

The full table, with the shift mode and every check at both corners, is written
to ``build/handoff/checks/readback.rst``. What the columns show:

* The plain numbers reproduce the reference pins. Port by port, the flat slacks
  of the hand-off SDCs lie within 0.01 ps of those of the source constraints in
  all four files (h01).
* The model follows flat timing within a few ps. Port by port in the
  functional mode it is at most 6.2 ps optimistic (``lr6_data[17]`` hold at SS)
  and at most 14.9 ps pessimistic (``cd_data[75]`` setup at SS). The optimistic
  ports are lane results, whose pins sit at the north edge above the pre-check
  macro row, so a long wire lies between pin and first cell (19 fF on
  ``lr6_data[17]``, 23 fF on ``lr7_data[28]``, h01). The model lumps such a wire
  into its pin capacitance and arcs, which is the likely cause, but we have not
  traced the difference further. In the shift mode the model is up to 86.7 ps
  pessimistic (``cd_valid`` setup at SS), because one model serves both modes
  and keeps the functional paths that the shift mode's case analysis cuts.
* The reset pins are the exception, 280.7 ps optimistic at SS and 173.7 ps at
  FF. Their bound is a max delay that ignores clock latency, while the model's
  setup arcs carry the clock tree's insertion delay. At the chip they must be
  timed on the flat netlist, or with the bound shortened by the insertion delay.
* Sign-off agrees with flat timing within 3 ps on most rows. It reads more setup
  slack where the paths carry long wires or a large fanout, up to 14.5 ps more
  on ``pd_valid`` (into the input stage's clock gate enable), 11.9 ps on the
  lane results and 11.1 ps on ``dsp_data`` at SS, and 15.5 ps more on the
  block's worst internal path. It reads less hold slack on the lane results,
  7.1 ps at SS and 5.4 ps at FF. Both follow from the extraction, since
  sign-off's reads 6.2% less capacitance and its paths are faster.
* The lane result hold path with the largest gap is ``lr3_data[37]``, a single
  weak input buffer (HB1xp67_ASAP7_75t_L) that drives the capture flop. Its load
  is 7.0 fF in sign-off's extraction against 8.9 fF in the router's, and its
  delay at SS 58.3 ps against 68.5 ps, which leaves 15.7 ps of hold slack in
  s04 and 26.8 ps on the hand-off SPEF (h01). The reference pin's early arrival
  and the capture clock differ by less than 2 ps. A chip that times the block
  on the hand-off SPEF or model therefore sees up to 11 ps more hold slack on
  these inputs than sign-off does.
* The ``dsp_ready`` hold row goes the other way, 9.2 ps more in sign-off at SS,
  because the sign-off column misses a path there. Flat timing finds the worst
  ``dsp_ready`` hold path at ``u_precheck.queue_count[1]`` (+130.0 ps), whose own
  worst hold path in sign-off starts at that register, so the column shows the
  next endpoint, ``u_precheck.queue_head`` (+139.2 ps, +142.1 ps flat).

The model's clock to output arcs are written without the 5% derates, while its
setup and hold arcs hold them. The hand-off SDCs set the derates, so a chip that
reads them derates the model's output arcs as flat timing does. A chip that
brings its own constraints must apply the same 5% to the block's cell arcs. The
target fails when a model slack lies more than 10 ps above the flat one, with
the reset pins left out. On a copy of the model's slacks with one hold slack
raised by 20 ps it failed as it should (h01)::

  FAIL func FF pd_data[7] hold: model +35.3, flat +16.7
  Read-back FAIL: 1 port slacks of the model over 10.0 ps above flat timing, or missing
