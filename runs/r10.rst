r10: the hold ECO with the budgets read again
=============================================

r09's routed stage again, with the ECO reading the constraints after extraction,
so that the port delays count from the register clock pin that is nearest the
mean arrival on the routed layout. The ECO then saw 128 ends under 15 ps at FF
(worst +9.0 ps) instead of 46, and padded them with 80 cells. Setup stayed at
+53.3 ps and the detailed router ended with no marker. Our own equivalence check
proves the final netlist equal to the RTL (83 s).

============================  ===========  ===========
Figure                        r09          r10
============================  ===========  ===========
ECO cells                     56           80
Hold cells                    3,203        3,227
Cells, no fill or taps        84,295       84,319
Cell area, um2                12,623       12,624
Setup WNS, SS, routed         +52.6        +52.6
Hold WNS, FF, routed          +15.0        +15.0
============================  ===========  ===========

This is the flow that the release run builds from a clean checkout.
