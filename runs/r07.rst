r07: scan chains ordered by leaf after the tree
===============================================

r05 with the chains stitched a second time once the tree stands: inside each
branch the flops are grouped by the leaf buffer that clocks them, groups taken
nearest first. The port buffers stay, the ``reg_clk`` chain and the synchroniser
rule are kept, and the chains stay at 775 or 776 flops. The tree copies no clock
gate (295 before and after), so the branch grouping made at placement holds.

==============================  ==================  ==================
Figure                          r05                 r07
==============================  ==================  ==================
Leaf changes along the chains   (not counted)       1,156
Hold cells                      3,679               3,164
before SRAM inputs (pins)       55 (53)             52 (52)
before scan inputs (pins)       1,435 (1,398)       1,011 (972)
on other paths                  2,189               2,101
Setup SS, routed                +57.3 ps            +105.1 ps
Hold SS / FF, routed            +28.6 / +8.5 ps     +30.5 / +9.5 ps
==============================  ==================  ==================

Sign-off timing on r07 (``--only slack``) gave +113.8 ps of setup and +9.5 ps of
hold, which now agrees with the router's extraction. Only 59 ends at FF were under
15 ps, led by ``u_precheck.in_key[12]`` into ``u_rob.g_entry[6].seq_q[3]``: no
logic, 36 ps between the input register's branch and the ROB entry's, met at
global routing and moved by the routed clock nets.

An ECO on r07's routed database (``flow/route_eco.tcl``) padded those ends on
extracted wires and routed the changed nets again: 65 cells, FF hold +15.0 ps,
setup unchanged, no router marker. A first try without ``-hold_missed_only``
inserted 3,330 cells, since the repair otherwise keeps slack in hand at ends that
already meet the aim, and was dropped.
