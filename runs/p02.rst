p02: first complete placement and the first grid
================================================

Same netlist as p01, with input delays on the reset ports. The run completed and its checks
passed. The outline came out at 283.8 x 225.7 um (56.0%), the macro rows start 68.6 um from the
west edge, and the 15 main scan chains hold 726 or 727 flops with 65 in the reg_clk chain.

Two findings decided the next steps.

The worst setup slack was -922 ps, on a path from ``test_mode`` through the reset gating to
``reg_ack``. The flow SDC leaves ``test_mode`` free, so the path was timed as a crossing under
its 1,176 ps bound against a 2 ns output delay. ``test_mode`` only changes between modes with
the clocks stopped, and the flow SDC now cuts it. core_clk itself had 25 ps to spare.

The drop estimate with every macro accessed each cycle (57 mW of macros, 70 mW in all, slow
corner at 0.63 V) was 2.59% on VDD and 2.78% on VSS, too close to the 3% limit once the clock
tree and the real workload add power. The worst points were the top rows of the north row's
channels and the north row's macros, and the feed points then stopped 24 um short of the north
edge.

We rebuilt the grid on this placement in place and analysed each variant, with feed points at
27 um across the straps and 28.2 um along them, spread evenly from edge to edge:

===============================================  ========  ========
Grid (width at pitch, um)                        VDD drop  M6 share
===============================================  ========  ========
M5 0.12 @ 5.4, M6 0.288 @ 10.8, M7 0.544 @ 13.5  2.00%     8.4%
M5 0.216 @ 5.4, rest as above                    1.65%     8.4%
M6 0.288 @ 5.4, rest as first                    1.39%     16.6%
M7 0.544 @ 6.75, rest as first                   1.96%     8.4%
M5 0.216 @ 5.4, M6 0.16 @ 5.4                    1.33%     11.9%
M5 0.216 @ 5.4, M6 0.288 @ 7.2                   1.27%     12.4%
M5 0.216 @ 5.4, M6 0.288 @ 5.4                   1.17%     16.6%
===============================================  ========  ========

Lowering one layer's resistance at a time put most of the drop in M5 and M6, which carry the
macro current up to M7; a denser M7 changed little. We took M5 at 0.216 um every 5.4 um and M6
at 0.288 um every 7.2 um, which keeps M6 near 12% and M7 at 10.4%.

Global routing on the placement found 1,532 gcell edges over the adjusted capacity by 1,586
tracks and none over the physical one. The crowding sits in the band's west mouth (x 100 to
120 um, y 100 to 140 um), where the west end's logic meets the band between the top pair and
slice 0.
