r15: output nets kept, port check, the layout of release 2.0
============================================================

The flow of r13 with the net between each output and its buffer kept from
global placement on (308 nets), and a check after the route ECO and after the
last repair that fails when any port reaches logic without a buffer. The check
was seen to fail on r13's routed database, naming the same five ports that
sign-off named. The last repair now checks that each sign-off parasitics file
covers every routed net (87,125 of 87,125) and fails on negative slack after
its repair.

======================================  =============  =============  ============
Figure                                  r13            r15            r15 sign-off
                                                                      parasitics
======================================  =============  =============  ============
setup at SS, global route               +57.5 ps       +57.4 ps
setup at SS, routed                     +71.5 ps       +75.4 ps       +82.0 ps
hold at SS, routed                      +29.9 ps       +28.2 ps       +29.8 ps
hold at FF, routed                      +15.0 ps       +13.8 ps       +13.5 ps
ports without a buffer                  5              0
cells / hold cells                      84,022/2,979   84,017/2,971
SLVT share                              1.1%           1.2%
global route over adjusted capacity     1,795 edges    1,632 edges    none over
                                                                      physical
detailed route markers                  0              0
======================================  =============  =============  ============

The last repair added no cell, since every end met its aims on sign-off's
parasitics. The clock tree has 1,754 cells; core_clk reaches its 11,670
register pins between 320 and 380 ps at SS by the flow's extraction.

A clean checkout of 4d403b6 (s11) and one of 06ab9e1, whose port check holds
sign-off's rule, built this layout byte for byte (DEF ff324e1d...). Layout
targets, GDS layers and the scan shift of all 16 chains passed on it in s11;
the equivalence of the final netlist with the RTL ran on r13 only until it
joined ``make own-checks`` (s14).

The port check was seen to fail twice by hand on this layout's database: with
``lr7_data[29]`` joined to its flop (``1 ports reach logic without a buffer
{lr7_data[29] (SDFHx1_ASAP7_75t_L)}``), and on r13's routed database with the
five dispatch outputs. The parasitics count of the last repair was seen to
fail on a file cut to its first 20 MB (``holds 5356 nets against 87125 routed
nets``).
