e04: release 2.3, the register port mend as a metal-only change on 2.2
=======================================================================

The register port let the core take again, after a core reset, a request
level that the port had raised before it (design review R1 to R3). The mend
has two parts: the port lowers its request level at the edge at which it
acknowledges, and the core takes no request while the reset sweep is below
window 16 (``sweep_early``). The ID reads 0x52504C04.

First mend, replaced
--------------------

The first mend (commit 682642a) left the core refusing the request level
after a core reset, acknowledge without busy, until it saw the level low, and
let the port capture a refused request again. Its layout was built and passed
the own checks, but the directed reset cases written for the change (v04)
failed it at two kinds of point:

* both resets falling together, a write launched one ``reg_clk`` edge before
  the core reset ended: the core saw the level low at its first edge, dropped
  the refusal, then took the write as it arrived, before the register reset
  cleared the level (CONTROL read 1 after both resets, 6 of 60 points at
  1 GHz);
* a request launched just as a core reset ended: the port saw the refusal of
  the old level late and captured the request again after the core had
  performed it (a read performed twice, ``reg_ack`` one edge past the bound, 1
  of 588 points at 850 MHz and 3 of 672 at 1 GHz).

A refusal cannot tell a level raised before the reset from one raised just
after it, because the synchroniser delays both. Only a hold-off after the
reset that outlasts the port's reset latency meets both resets together, so
the second mend uses the reset sweep, which every core reset starts, as its
timer and drops the refusal.

The change
----------

``make eco`` rebuilt 2.2 in ``build/eco/pnr22`` (DEF 7699cb3d..., GDS
e54df162... by ``scripts/release/layout_digest.py``, now in
``releases/2.2``) and made the change on its database with
``eco/plan_2.3.tsv``::

    ECO: 12 spares connected, 7 pins moved, 12 new nets, 38 nets touched
    ECO: 1 long nets on M4 M5: eco_sweep_early
    [INFO DRT-0199]   Number of violations = 0.
    ECO: cells unchanged, 233810 in the layout

The touched nets carry 877 um of wire, against 377 um before, and the longest,
``eco_sweep_early`` from cluster 20 to the register port, runs 165 um on M4
and M5. The plan applied to the 2.2 netlist proves equal to the patched RTL's
synthesis (``make eco-plan-equiv``, 60 s).

Own checks on the changed layout (``make eco-own-checks``):

=============================== =============================================
check                           result
=============================== =============================================
layout targets                  utilisation 60.4%, SLVT 1.6%, straps and feed
                                points as 2.1
GDS layers                      no shape above M7
scan shift                      16 chains, 0 wrong bits
equivalence, two links          EQUIVALENT, EQUIVALENT
spare check                     PASS, 63 spares used by 2.2 and 2.3, 17 pins
                                moved, 1,126 in place
route difference against 2.2    38 nets, all touched by the plan, 0 extra
route difference against 2.1    123 nets, all touched by one of the plans
GDS difference against 2.1      only metal and via layers, M1 to M7
=============================== =============================================

Timing on sign-off's own extraction of the changed layout (``signoff run
signoff/rpl_engine_eco_1ghz.toml --only slack,electrical``, 36 and 13 items
passed): setup +6.6 ps and hold +14.5 ps at 1 GHz, the 2.2 figures, so no
touched path sets the worst slack. The first mend's layout gave the same
figures at both grades.

Not run here: DRC beyond the router's own check, which the release run
covers with its default draw.
