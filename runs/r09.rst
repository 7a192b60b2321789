r09: the layout for sign-off
============================

r08's placement with the chain end fix: the clock tree, the second stitch, repair,
global and detailed routing, the hold ECO, fill and the GDS as committed. Our own
equivalence check proves its final netlist equal to the RTL with ``scan_en`` held
low (65 s). The stages, by the router's estimates up to global routing and by its
extraction once routed:

==========================  ===========  ===========  ===========  ===========
Figure                      tree         global       routed,      routed,
                                         route        before ECO   final
==========================  ===========  ===========  ===========  ===========
Setup WNS, SS               +1.0         +19.8        +53.3        +52.6
Hold WNS, SS                +7.5         +30.2        +32.2        +32.1
Hold WNS, FF                +2.2         +15.0        +12.5        +15.0
Cells, no fill or taps      82,850       84,239       84,239       84,295
Hold cells                  1,788        3,147        3,147        3,203
Cell area, um2              12,512       12,620       12,620       12,623
Utilisation                 59.5%        59.7%        59.7%        59.7%
==========================  ===========  ===========  ===========  ===========

The ECO padded 46 ends at FF with 56 cells. Global routing left 7,032 gcell edges
over the adjusted capacity by 7,180 tracks, all with free tracks, and the detailed
router ended with no marker. Of the 3,203 hold cells, 60 stand before 60 SRAM
input pins, 1,050 before 1,013 scan inputs and 2,093 on other paths.

The worst setup path, ``u_ingress.g_capture[4].decode_q[9]`` to
``u_ingress.result_error``, crosses from the gated capture branch to an ungated
register whose clock comes 55 ps earlier, through four repair buffers on long
wires. The same ending gave +105 ps in r07 and r08. Setup repair aims at 0 ps on
estimated wires, so what is left after routing varies from run to run; here
global routing ended at +19.8 ps.

Clock tree after routing: core_clk reaches its 11,663 register pins at 317.1 to
381.0 ps at SS (mean 353.4 ps) and 167.8 to 201.6 ps at FF, and the 22 SRAM clock
pins lie 15.2 to 36.3 ps ahead of the registers' mean at SS.
