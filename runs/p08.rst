p08: placement of the pipelined netlist
=======================================

The RTL was changed after the first synthesis to take the long paths that synthesis
and p04 to p07 listed off the critical stages: the bypass search moved from C2 to C1,
lane results take three stages, the commit copy's address comes from a head-SA
register, the counters step in 16-bit chunks and the pending search registers its
per-entry matches in P1. Floorplan, grid and settings are those of p07. The outline was
recomputed from the new cell area.

=========================  ===========  ===========
Figure                     p07          p08
=========================  ===========  ===========
Synthesised cells          67,034       66,008
Flops                      10,966       11,708
core_clk setup WNS (SS)    +77.5 ps     +112.6 ps
core_clk setup TNS         0            0
Hold WNS (ideal clocks)    +11.1 ps     +11.8 ps
Core                       283.9 x      283.9 x
                           225.7 um     227.9 um
Utilisation (placed)       58.4%        58.6%
SLVT share                 6.8%         1.0%
VDD / VSS drop (estimate)  1.52/1.37%   1.02/1.08%
=========================  ===========  ===========

The extra 742 flops are the new pipeline registers; the cell count still fell because
the search and the counters need less logic in their new form. The placement checks and
the floorplan check pass. The grid takes 12.2% of the M6 tracks and 10.4% of M7, with
176 feed points 27.0 um apart across the straps and 28.5 um along them.

Not checked here: the clock tree, hold at the fast corner and routing. The drop figures
are estimates at the slow corner with the tool's default activity.
