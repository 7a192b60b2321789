s25 and s26: release 2.3 signed off at both grades
===================================================

In a clean clone of commit fedf87d (``build`` a link to an empty folder, the
locked files beside it), one ``make signoff SIGNOFF_FLAGS=--release`` ran from
01:09 (s25). It rebuilt 2.1 and checked it against the 2.1 digests, made the
2.2 change and checked it against the 2.2 digests, made the 2.3 change,
synthesised the patched RTL, ran both configurations with the release bars one
after the other, and then the own checks on the changed layout::

  Release layout: final.def equal (built 463d206fec1d954a, recorded 463d206fec1d954a)
  Release layout: final.def equal (built 7699cb3d43aaed8b, recorded 7699cb3d43aaed8b)
  Release layout: final.gds equal (built e54df162efb6e616, recorded e54df162efb6e616)
  ECO: 12 spares connected, 7 pins moved, 12 new nets, 38 nets touched

  PASS  frozen       5 of 5 items passed, 661 s
  PASS  gatesim      24 of 24 items passed, 3135 s
  PASS  drc          3 of 3 items passed, 4108 s
  PASS  mutants      2 of 2 items passed, 4127 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels

  PASS  mutants      2 of 2 items passed, 3982 s
  FAIL  record       17 of 18 items passed, 0 s
          fail bench_precheck_latency_cycles: 4, recorded as 5 (within 0.1)
  SIGNOFF FAIL rpl_engine_eco_1ghz (not signed off): 30 passed; failed: record

The own checks on the changed layout passed::

  ok   utilisation            60.4% of the core (39059.2 um2 of 64690.1 um2), at least 56%
  ok   gds_layers   rpl_engine: no shape on M8, M9, V7, V8, V9
  SCAN PASS: 16 chains
  Verdict: EQUIVALENT (exit 0)      patched RTL's synthesis against the patched RTL
  Verdict: EQUIVALENT (exit 0)      changed netlist against that synthesis
  Spare check: PASS
  nets changed: 38 (38 touched by the plan, 0 extra)      against 2.2
  nets changed: 123 (123 touched by the plan, 0 extra)    against 2.1
  ok   gds_diff   only metal and via layers differ: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The make ended with exit 2 at 03:59 (``make: *** [Makefile:105: signoff] Error 1``),
because one configuration had not passed; it took 2 hours 50 minutes beside CI
(c06) and the seeded DRC draws (d05).

The 2.3 layout (DEF 565a4246..., GDS ad606d5e... by the release digest
script) equals the development build, byte for byte in the DEF.

The 1 GHz configuration failed its record check alone. The bench reports the
pre-check latency of a descriptor that meets no contention, 4 cycles when its
acceptance falls on a read slot and 5 when it waits one cycle for it. The 2.3
bench's longer ``resets`` run, at a ``reg_clk`` of 5.0137 ns, meets the slots
at another phase, and the 1 GHz figure came out 4 in this run and in the
development runs of the same bench; the 850 MHz figure stayed 5. The limit is 6
cycles. The figure's record was renewed with ``signoff run
signoff/rpl_engine_eco_1ghz.toml --only lock,design,bench --record`` (commit
9d1e7cb), and the 1 GHz configuration then ran again with ``--release`` in the
same clone, pulled to that commit, with the layout and patched copy of s25
(s26)::

  PASS  frozen       5 of 5 items passed, 660 s
  PASS  gatesim      24 of 24 items passed, 2868 s
  PASS  drc          3 of 3 items passed, 3650 s
  PASS  mutants      2 of 2 items passed, 3714 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine_eco_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

It ran from 03:55 to 04:58. Its figures equal those of the 1 GHz run of s25.

Figures, from the report of each configuration:

======================== ============== ==============
figure                   850 MHz (s25)  1 GHz (s25)
======================== ============== ==============
setup, func, SS          +182.6 ps      +6.6 ps
hold, func, SS / FF      +28.3 / +14.5  +28.3 / +14.5
setup, shift, SS         +367.5 ps      +191.5 ps
IR drop, VDD             1.59%          1.86%
power                    122.7 mW       143.2 mW
wire length              1.263e6 um     1.263e6 um
timed endpoints          53,414         53,414
nets rerouted (vs 2.1)   122            122
synthesised cells        66,093         66,093
mutant survivors         7, 108         7, 108
pre-check latency        5 cycles       4 cycles
======================== ============== ==============

The frozen check against the rebuilt 2.1 layout gives cells added, removed,
resized and moved 0 and nets rerouted 122, the nets of 2.2 and 2.3 together
(the own route check lists 123, with the net of the old ID bit 0, which has
no wire left), with ``base_layers``,
ports, pins, pin order and outline unchanged. The default DRC draws met 9 of
the 40 windows that the 2.3 nets cross; d05 adds three seeded draws.
