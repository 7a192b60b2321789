r13: the first 2.0 layout, closed at 1 GHz
==========================================

The first step of the plan: the 1.1 RTL synthesised at 1,000 ps and the flow
of 1.0 run in the 1.0 outline with the 1 GHz constraints, then the new last
repair on sign-off's parasitics (the sign-off command's extraction of the
routed layout, a 20 ps setup aim and a 12 ps hold aim). Synthesis estimated a
miss of 16 ps before any repair (FLOW-040), with 3.8% SLVT.

======================================  =============  ==========
Figure (SS setup, FF hold)              placed/GRT     routed
======================================  =============  ==========
setup, flow's estimate or extraction    +57.5 ps       +71.5 ps
setup, sign-off's parasitics                           +77.9 ps
hold SS / FF, flow                      +30.2/+15.0    +29.9/+15.0
hold SS / FF, sign-off's parasitics                    +29.8/+12.2
global route over adjusted capacity     1,795 edges,   none over physical
cells / hold cells / SLVT               83,967 / 2,92  4 / 1.1%
detailed route markers                                 0
======================================  =============  ==========

The last repair found nothing under its aims and added no cell. Against
m01's 107 ps miss on the 1.1 layout, synthesis and repair at the new clock
gave back about 185 ps with a Vt share of 1.1%, so the later steps of the plan
(SLVT, useful skew, the tree) were not needed.

The layout failed sign-off all the same (s10): ``dsp_data[80]`` to ``[84]``
reached their ports straight from OAI22 gates. Placement had turned their
output buffers into inverter pairs, and the setup repair after the tree folded
those into the logic, since at 1 GHz the dispatch outputs come within 100 ps of
their budget. r14 and r15 fix it.
