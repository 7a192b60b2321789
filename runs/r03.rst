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
Cells, no fill or taps      80,290       88,235       92,016       92,016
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

Sign-off
--------

One whole run, ``signoff run signoff/rpl_engine.toml --out build/signoff/full1 -j 8``, took
52 minutes, most of it in the timing audits of each mode and the DRC windows::

  SIGNOFF FAIL rpl_engine (not signed off): 8 passed; failed: gatesim, equiv, rtl, structure,
  crossings, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, clocks, sdc,
  constrained, exceptions, goals; open: power, ir, record

Every failed check failed on one item alone, a pending row that nothing failed under any more
(``nothing fails under the pending row rpl_engine:drc: remove the row``), and those rows are now
gone. Every other item of those checks passed. Three checks stayed open:

- power and ir: the configuration named the workload ``test=workload``, while the bench's run is
  called ``test=workload,seed=1``. With the name corrected, both passed in a run of their own
  (``--only power,ir``, 28 minutes): 122.7 mW at TT on that run (110.5 mW of it the macros at
  their stated 3 and 1.5 mW), and a static drop of 1.59% on VDD and 1.54% on VSS against the
  3% allowed, both worst at the ROB descriptor macros.
- record: no whole run has been recorded in ``runs/signoff.csv`` yet, which needs a whole run
  with ``--record``.

Worst paths, func mode::

  setup SS  +0.1025 ns  u_ingress.g_capture[4].decode_q[11] -> u_ingress.result_error
  hold  FF  +0.0039 ns  u_commit.g_bypass[0].entry_window[421]
                        -> u_store.g_bank[1].g_slice[3].u_pre_win.u_macro/wd_in[37]
                        (arrival 0.2672 ns against 0.2633 ns, 50 ps of it the macro's hold time)

=============================  ==========================
Sign-off figure                value
=============================  ==========================
setup_slack_ns (SS)            0.1025
hold_slack_ns (FF)             0.0039
clock_latency_ns               0.338
clock_skew_ns                  0.053
port_skew_ns                   0.024
clock_slew_ps (TT)             35.0
router_violations              0
drc_violations                 0 (106,307 stock markers not judged, 140 of 696 windows)
utilisation_pct                61.0
cell_area_um2                  13,166
wire_length_um                 1,348,011
throughput_mpps                425.17
=============================  ==========================

Hold at FF is the thin margin: 3.9 ps on a path into an SRAM, against the 10 ps that the flow
aimed for. the router's own extraction read +6.7 ps at the SRAM inputs at FF, so sign-off reads about
3 ps less, and the repair after global routing had left the rest of the margin on estimates.

A second ``make gds`` from the committed files, in another build folder and with the outline
frozen in the floorplan script since, gave the same final DEF and netlist byte for byte. The
GDS differed only in the date in its header.

Not checked here
----------------

Detailed routing ran once, and its result was not compared with another seed. The clock tree
was not tuned after routing. No sign-off ran on r02a or r02b.
