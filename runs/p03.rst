p03: placement with the final grid
==================================

Same netlist and constraints as p02, with the grid chosen there and the feed points spread
evenly over the core.

=====================  =======  =======
Figure                 p02      p03
=====================  =======  =======
VDD drop               2.59%    1.33%
VSS drop               2.78%    1.97%
M6 strap share         8.4%     12.5%
M7 strap share         10.3%    10.4%
core_clk setup WNS     25 ps    -100 ps
core_clk setup TNS     0        -11.6 ns
Edges over capacity    1,532    664
=====================  =======  =======

The setup loss sits on one path family, from the lane result capture registers through the tag
decode and echo compare into the ROB entry state (``code_q``, ``done_q``): 28 cells deep, about
1.2 ns, over 300 endpoints. The same netlist met timing on this path in p02, so its slack moves
by more than 100 ps between placements. We did not separate the grid's part from the
placement's own spread, since a netlist from the full RTL was due and p04 replaced it.

Not checked: a second placement seed on this netlist.
