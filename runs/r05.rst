r05: SRAM clock pins on their own buffers, 15 ps hold aim
=========================================================

From r04's placement: the tree builder's extra buffer in front of each SRAM clock
pin is taken out before repair (``flow/cts_repair.tcl``), and hold repair aims at
15 ps. The SRAM clock pins then arrive 16 to 35 ps ahead of the registers' mean
at SS, against 16 ps ahead to 4 ps behind in r04.

==============================  ==================  ==================
Figure                          r04                 r05
==============================  ==================  ==================
Hold cells                      3,126               3,679
before SRAM inputs (pins)       249 (357)           55 (53)
before scan inputs (pins)       358 (311)           1,435 (1,398)
on other paths                  2,519               2,189
Setup SS, routed                +105.6 ps           +57.3 ps
Hold FF, routed                 +8.4 ps             +8.5 ps
==============================  ==================  ==================

The SRAM class almost vanished, but at a 15 ps aim four times as many scan inputs
needed cells, because inside a branch the leaf buffers still differ by up to
30 ps at FF. The worst FF hold path, ``u_precheck.in_key[19]`` into
``u_rob.g_entry[5].seq_q[10]``, has no logic and 36 ps between the two branches,
and met 15 ps at global routing. Setup fell to +57.3 ps on a path from
``u_commit.g_bypass[0].entry_top[0]`` to ``u_commit.c3_test``, whose capture
clock came 47 ps early; r07, with the same settings and the chains ordered by
leaf, gave +105.1 ps, and we did not trace the difference further. The sign-off
timing run on r05 was stopped once r07 stood.
