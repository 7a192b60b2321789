s18 and s19: records of both grades renewed on 2.1
==================================================

The record held 2.0's figures. On 2.1 the setup slack moved by 18.8 ps at
1 GHz (+87.2 to +68.4 ps), 1.2 ps inside the record's band of 2% of the
period, and by 18.5 ps at 850 MHz; cell area, power, wire length and the
count of timed endpoints moved too, within 1%. The release runs s16 and s17
passed their record check against 2.0's figures, so the record was renewed
after them, on the development build of r17 (the same DEF, 463d206f...), in
runs of their own with ``--record`` on the checks that give those figures::

  signoff run signoff/rpl_engine_1ghz.toml --record --only placement,slack,power,routing,constrained,exceptions -j 4   (s18)
  signoff run signoff/rpl_engine.toml --record --only placement,slack,power,routing,constrained,exceptions -j 4        (s19)

Each passed its six checks (``SIGNOFF PARTIAL``, six passed, the rest not
run) and wrote its figures into ``runs/signoff.csv``:

===========================  ==============  ==============  ==============  ==============
figure                       850 MHz, 2.0    850 MHz, s19    1 GHz, 2.0      1 GHz, s18
===========================  ==============  ==============  ==============  ==============
setup slack                  +180.4 ps       +198.9 ps       +87.2 ps        +68.4 ps
hold slack                   +13.5 ps        +14.5 ps        +13.5 ps        +14.5 ps
cell area                    12,670.9 um2    12,781.4 um2    12,670.9 um2    12,781.4 um2
power                        122.4 mW        122.7 mW        143.3 mW        143.7 mW
wire length                  1.2485 m        1.2604 m        1.2485 m        1.2604 m
timed endpoints              53,270          53,414          53,270          53,414
===========================  ==============  ==============  ==============  ==============

The other figures of the record (synthesised cells, areas of die and core,
exceptions, bounds, throughput, bench cycles) did not change. No whole run
was made with ``--record``, for time: the two release runs are the whole runs
of this layout.
