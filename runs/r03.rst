r03: routed layout
==================

The pipelined RTL's netlist (66,008 cells, 11,708 registers) through the whole flow as committed:
placement with both corners, the clock tree with the SRAM clock buffers of r01, repair after the
tree, global and detailed routing on M2 to M7, fill, and the final DEF and GDS. Wire estimates
follow the platform's extraction rules from placement on (r02). The whole flow took about six
minutes, of which detailed routing took 64 s on 12 threads.

Stages
------

Slack is in ps at SS for setup and at SS and FF for hold, from the router's estimates up to global
routing and from its extraction once routed. The last column is sign-off's own extraction.

==========================  ===========  ===========  ===========  ===========  ===========
Figure                      placed       tree         global       routed       sign-off
                            (ideal)                   route
==========================  ===========  ===========  ===========  ===========  ===========
Setup WNS, SS               -78.4        +1.2         +28.0        +71.4        +102.5
Setup TNS, SS               -159.5       0            0            0            0
Hold WNS, SS                -0.3 (both)  -18.5        +20.1        +15.6        +17.6
Hold WNS, FF                             -11.0        +10.1        +6.1         +3.9
Cells (fill and taps aside) 80,290       88,235       92,016       92,016
Hold cells                  0            6,989        10,770       10,770
Cell area, um2              12,183       12,868       13,164       13,164
Utilisation                 59.0%        60.1%        60.5%        60.5%
Router markers                                                     0
==========================  ===========  ===========  ===========  ===========  ===========

The placed miss (p3_offset into the dispatch queue count, 24 cells) was repaired after the tree.
The tree stage's report read 14 hold misses at SS and 16 at FF and +1.2 ps of setup slack,
against +9.9 ps of hold and +103.4 ps of setup at the end of the repair in the same stage. The
report reads the stage's written database and SDC afresh, and we have not traced the difference
(the +1.2 ps path has 45 ps of skew, from ``u_ingress.g_capture[7].decode_q[7]`` to
``u_ingress.result_error``). The repair after global routing cleared the hold misses. Global routing left 7,055 gcell edges over the adjusted capacity by 7,397
tracks, all with free tracks, and none over the physical capacity. The tightest area is at the
west end of the macro band, (69.5, 99.2) um, at 112% of what the router can fill. The detailed
router needed no more than that.

Clock tree
----------

The tree builder reported core_clk at 351.5 to 371.3 ps (19.8 ps of skew) with the largest slew
at a register 49.5 ps, and reg_clk at 110.2 to 112.6 ps. After routing and extraction, at the
11,663 register clock pins of core_clk:

=============================  ==================================================
Figure                         routed, extracted
=============================  ==================================================
Insertion delay, SS late       332.1 to 391.6 ps, mean 362.0 ps (59.4 ps spread)
Insertion delay, FF early      174.7 to 212.0 ps (37.3 ps spread)
SRAM clock pins                -23.9 to +7.6 ps from the registers' mean at SS
Clock pin slew, SS             54.4 ps at most (sign-off's limit: 60 ps at TT)
reg_clk, SS late               108.1 to 114.8 ps (6.6 ps spread)
=============================  ==================================================

The spread includes the 5% derates, and the clock gates' branches, which the builder balances
coarsely. ``flow/stage_report.tcl`` reads these figures at every stage.

Hold at the SRAM inputs (review R7)
-----------------------------------

================================  ===========  ===========  ===========
2,650 SRAM input pins             placed       tree         routed
================================  ===========  ===========  ===========
Worst hold slack, SS              +75.5        +51.6        +54.4
Worst hold slack, FF              +17.5        +10.4        +6.7
Median hold slack, FF             +51.9        +40.7        +42.1
Hold cells before SRAM inputs     0            353          471
SRAM input pins they drive        0            509          628
================================  ===========  ===========  ===========

The 50 ps of hold that the review feared is mostly covered by the logic in front of the macros,
and 471 hold cells serve 628 pins, against the 1,400 delay cells of the plan. The hold cells go
elsewhere: 6,487 of the 10,770 end at a scan input, because the chains are stitched by place
across clock gate branches that differ by up to 60 ps. HB delay cells are allowed in the repair
after the tree and make 6,799 of the hold cells. The repair after global routing uses the
platform's cell list, which bars them, and adds BUFx2 and BUFx4 cells.

Not checked here
----------------

Detailed routing ran once, and its result was not compared with another seed. The clock tree
was not tuned after routing. No sign-off ran on r02a or r02b.
