p04: first synthesised netlist through placement
================================================

The netlist is the first full synthesis of the RTL (67,034 cells, 10,966 flops, 293 clock gates,
9,878 um2), with the flow SDC that now gives the reset ports an input delay and cuts
``test_mode``. Everything ran as committed: outline, macros, taps, grid, pins, scan swap,
timing-driven global placement, scan stitching, repair, detailed placement and the checks.

Floorplan
---------

The cells and macros (35,881 um2) at 56% give a core of 283.9 x 225.7 um (1.258:1) inside a
1.08 um margin, so the die is 286.0 x 227.9 um. The macro rows end flush with the east edge and
start 68.7 um from the west edge, and the band between them is 57.7 um high. The grid's straps
take 12.5% of the M6 tracks and 10.4% of M7. Its 176 feed points stand 27.0 um apart across
the M7 straps and 28.2 um along them.

All 10,962 flops outside the two reset synchronisers became scan flops. The four flops left
out are ``u_core_rst_sync.first``, ``.second``, ``u_reg_rst_sync.first`` and ``.second``, whose
output ``test_mode`` holds released in test. The 15 main chains hold 726 or 727 flops, chain 15
the 65 reg_clk flops, and none ends on one of the three synchroniser first stages
(``u_reg_port.u_req_sync``, ``u_ack_sync`` and ``u_busy_sync``).

Results
-------

=================================  ===================================
Figure                             p04
=================================  ===================================
Placed cells                       75,647 and 9,369 taps
Buffers (synthesis and repair)     4,570
Cell area                          11,385 um2 (58.3% with the macros)
SLVT share                         7.1% of cells
core_clk setup WNS / TNS (SS)      +86.4 ps / 0
Hold WNS (ideal clocks)            +4.9 ps
Global route                       229 tracks over the adjusted capacity on 221 edges, none over the physical one
Static drop (estimate)             1.48% VDD, 1.95% VSS
Channel rows used                  74 of 4,559 um2 (706 cells)
scan_en tree                       11,162 pins through 588 buffers and inverters, fanout 56 at most
=================================  ===================================

The placement checks found no unconstrained endpoint, no constraint that matches nothing, 22
legal macros with every pin on an M4 track, and no loose supply pin. The floorplan check
passed every item.

The worst setup paths all have more logic than wire (16 to 36 cells). The three with most wire
start at the ROB head and end at the commit copy's enable and address in the south row, with
102 and 132 ps to spare before the hold delay cells of review R7 take about 70 ps of it.

Not checked
-----------

- Timing is at the slow corner with ideal clocks and placement parasitics. Clock tree, hold
  repair and routing come later.
- The drop is an estimate at the slow corner (0.63 V), with the tool's default switching
  activity for the cells and 3 or 1.5 mW for each macro. The macro figure assumes every access
  in every cycle. It is not yet the sign-off drop at the workload's power.
