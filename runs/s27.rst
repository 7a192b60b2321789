s27 and s28: release sign-off at commit 510a6f2
===============================================

Commit 510a6f2 changes documents and one comment: the reference model file
now equals the locked copy, whose ESN comment cites appendix A2.2 of RFC 4303.
No RTL, bench, constraint or layout input changed. The runs show that the
commit still rebuilds the released layouts and signs off.

Lock check
----------

``signoff run <config> --only lock`` in the development checkout, at each of
the four configurations (rpl_engine, rpl_engine_1ghz, rpl_engine_eco,
rpl_engine_eco_1ghz)::

  PASS  lock         3 of 3 items passed, 0 s

The same check on the commit before (fd2f089) failed::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 1 of 16 locked files are missing or changed: model/rpl_model_pkg.sv

s27: one make signoff in a clean clone
--------------------------------------

In a clean clone of 510a6f2 (``build`` a link to an empty folder, no locked
files beside the clone), ``make signoff SIGNOFF_FLAGS=--release`` ran from
05:50 to 08:21 and exited 0. It rebuilt 2.1 and 2.2 and checked each against
its digests, made the 2.3 change, ran both configurations with the release
bars and the own checks::

  Release layout: final.def equal (built 463d206fec1d954a, recorded 463d206fec1d954a)
  Release layout: final.gds equal (built e15e42027d520816, recorded e15e42027d520816)
  Release layout: final.def equal (built 7699cb3d43aaed8b, recorded 7699cb3d43aaed8b)
  Release layout: final.gds equal (built e54df162efb6e616, recorded e54df162efb6e616)
  SIGNOFF PASS rpl_engine_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF PASS rpl_engine_eco_1ghz: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SCAN PASS: 16 chains
  Verdict: EQUIVALENT (exit 0)      patched RTL's synthesis against the patched RTL
  Verdict: EQUIVALENT (exit 0)      changed netlist against that synthesis
  Spare check: PASS
  Route difference: PASS            (38 nets against 2.2, 123 against 2.1, 0 extra)
  ok   gds_diff   only metal and via layers differ: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The make does not compare the 2.3 layout with its digests; the digest script
did, by hand, in the clone::

  Release layout: final.def equal (built 565a4246427bc1e1, recorded 565a4246427bc1e1)
  Release layout: final.gds equal (built ad606d5ee8213fac, recorded ad606d5ee8213fac)

The lock check was not applicable in this make, since the sign-off finds no
locked files beside a clone that has none. It passed at both 2.3
configurations once they were placed beside it (``--only lock``).

One mistake followed: a ``make -n signoff`` in the clone, meant to list what
a second make would redo, ran the recipe's loop, since the loop line holds a
recursive make, and started the 850 MHz configuration again at 08:34. That emptied its
out folder; it was stopped after about 18 minutes. The layouts were not
touched (no file outside the sign-off folders changed after 08:30).

s28: both configurations again, with the lock check
---------------------------------------------------

The two configurations then ran one after the other in the same clone, with
the locked files beside it, by the command of the make recipe (``signoff run
signoff/<config>.toml --release --out build/signoff/<config> -j 8``), the
850 MHz one from 08:52 to 09:58::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 486 s
  PASS  gatesim      24 of 24 items passed, 2936 s
  PASS  drc          3 of 3 items passed, 3875 s
  PASS  mutants      2 of 2 items passed, 3902 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels

and the 1 GHz one from 09:58 to 11:01::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 506 s
  PASS  gatesim      24 of 24 items passed, 2868 s
  PASS  mutants      2 of 2 items passed, 3494 s
  PASS  drc          3 of 3 items passed, 3740 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rpl_engine_eco_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

Figures
-------

The figures of s27 and s28, read from each configuration's report, equal those of s25 and s26: at 850 MHz / 1 GHz setup
at SS +182.6 / +6.6 ps, hold at FF +14.5 ps, shift setup +367.5 / +191.5 ps,
power 122.7 / 143.2 mW, IR drop 1.59 / 1.86%, nets rerouted 122, synthesised
cells 66,093, pre-check latency 5 / 4 cycles.
