s24: release 2.2 signed off by one clean make signoff
=====================================================

In a clean clone of commit a99d5c9 (``build`` a link to an empty folder, the
locked files beside it), one ``make signoff SIGNOFF_FLAGS=--release`` ran from
12:49 to 15:34 with nothing started by hand in between. It rebuilt 2.1,
checked it against the 2.1 digests, made the change, synthesised the patched
RTL, ran both 2.2 configurations with the release bars one after the other, and
then the own checks on the changed layout. The make ended with exit 0::

  Release layout: final.def equal (built 463d206fec1d954a, recorded 463d206fec1d954a)
  Release layout: final.gds equal (built e15e42027d520816, recorded e15e42027d520816)
  nets changed: 89 (89 touched by the plan, 0 extra)
  Route difference: PASS

  PASS  frozen       5 of 5 items passed, 610 s
  PASS  lvs          7 of 7 items passed, 908 s
  PASS  mutants      2 of 2 items passed, 3692 s
  PASS  drc          3 of 3 items passed, 3762 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels

  PASS  frozen       5 of 5 items passed, 716 s
  PASS  lvs          7 of 7 items passed, 1144 s
  PASS  drc          3 of 3 items passed, 3804 s
  PASS  mutants      2 of 2 items passed, 3842 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine_eco_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

  ok   utilisation            60.4% of the core (39059.2 um2 of 64690.1 um2), at least 56%
  ok   gds_layers   rpl_engine: no shape on M8, M9, V7, V8, V9
  SCAN PASS: 16 chains
  Verdict: EQUIVALENT (exit 0)      patched RTL's synthesis against the patched RTL
  Verdict: EQUIVALENT (exit 0)      changed netlist against that synthesis
  Spare check: PASS
  Route difference: PASS
  ok   gds_diff   only metal and via layers differ: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The 2.1 layout took 21 minutes, the change and the synthesis of the patched
RTL three more, the 850 MHz configuration 63 minutes, the 1 GHz configuration
65 and the own checks 12. The changed layout has DEF 7699cb3d... and GDS
9b7554d8..., the same as s20 to s22 and the development build. The frozen
check against the rebuilt 2.1 layout gives cells added, removed, resized and
moved 0 and nets rerouted 89, with ``base_layers``, ports, pins, pin order and
outline unchanged at both grades.

Every figure equals that of the records (s20, s21):

======================== ============== ==============
figure                   850 MHz        1 GHz
======================== ============== ==============
setup, func, SS          +182.6 ps      +6.6 ps
hold, func, FF           +14.5 ps       +14.5 ps
setup, shift, SS         +367.5 ps      +191.5 ps
IR drop, VDD             1.59%          1.86%
power                    122.7 mW       143.7 mW
wire length              1.263e6 um     1.263e6 um
timed endpoints          53,414         53,414
synthesised cells        66,664         66,664
mutant survivors         7, 108         7, 108
======================== ============== ==============

This is the run that signs release 2.2 off. Its default DRC draws picked the
same 140 windows as every default draw before, and four seeded draws on the
same layout ran beside it (d04). The 1 GHz setup margin at the C1 clock gate
stays 13.4 ps short of the 20 ps aim (e02), and the mutants 7 and 108 survive
as in 2.1.
