r06: control run, 15 ps hold aim alone
======================================

r04 with the 15 ps hold aim and the SRAM clock pins left as the tree builder put
them, run beside r05 to separate the two changes.

==============================  ==================  ==================
Figure                          r05                 r06
==============================  ==================  ==================
Hold cells                      3,679               4,370
before SRAM inputs (pins)       55 (53)             315 (459)
before scan inputs (pins)       1,435 (1,398)       1,444 (1,408)
Setup SS, routed                +57.3 ps            +96.3 ps
Hold FF, routed                 +8.5 ps             +5.9 ps
==============================  ==================  ==================

A higher aim alone does not reach 10 ps at FF: the bypass registers into the
pre-check window macros stay worst (+5.9 and +6.8 ps), so the SRAM clock change
of r05 stays, and it is what cuts the SRAM class from 315 cells to 55.
