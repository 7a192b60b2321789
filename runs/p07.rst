p07: placement as committed
===========================

Same netlist and constraints as p04, with the scan port buffers and M5 straps of 0.12 um every
3.6 um. This is the layout in the build folder, and the picture in this folder.

=========================  =========  =========  =========
Figure                     p04        p06        p07
=========================  =========  =========  =========
M5 straps                  0.216/5.4  0.12/2.7   0.12/3.6
core_clk setup WNS (SS)    +86.4 ps   +17.1 ps   +77.5 ps
core_clk setup TNS         0          0          0
Hold WNS (ideal clocks)    +4.9 ps    +11.0 ps   +11.1 ps
Edges over capacity        221        1,618      198
VDD drop (estimate)        1.48%      1.05%      1.52%
VSS drop (estimate)        1.95%      0.95%      1.37%
Placed cells               75,647     76,062     75,688
Cell area                  11,385     11,375     11,406 um2
=========================  =========  =========  =========

The grid takes 12.5% of the M6 tracks and 10.4% of M7. Its 176 feed points lie 27.0 um apart
across the M7 straps and 28.2 um along them. The scan_en tree reaches all 11,255 scan enable
pins (10,962 flops and 293 clock gates) through 604 buffers and inverters, with a fanout of 54
at most. The channel rows hold 709 cells on 72 of their 4,559 um2, which leaves room for the
1,400 delay cells of review R7.

The placement checks, the floorplan check and ``signoff --early`` on the placed DEF all pass.
The worst setup paths and their causes are in the timing note for the RTL: the ROB entry
update from the lane results (+77.5 ps, 32 cells), the 64-bit counters, and the ROB head into
the commit copy's address, which will keep about 55 ps once the hold delay cells are in.

Not checked: timing after the clock tree, hold at the fast corner, routed congestion and DRC,
and the drop at the workload's power (the figures are estimates at the slow corner, with the
tool's default activity and every macro accessed each cycle).
