d05: DRC draws on the 2.3 layout
================================

Sign-off DRC runs the deck on 140 of the die's 696 windows. Besides the
default draw of the release run s25, three seeded draws ran on the development
build of the same layout (DEF 565a4246...), beside s25::

    signoff run signoff/rpl_engine_eco.toml --only drc --seed N --out build/signoff/eco_drc_seedN -j 5

with N = 2301, 2302 and 2303, each 48 to 53 minutes. All four passed with 0
violations. ``make eco-drc-windows`` with the four folders gives:

=============================== =========================================
windows                         judged
=============================== =========================================
all 696                         272 (39.1%)
40 crossed by the 2.3 nets      19 (47.5%): 9 by the default draw, 5 by
                                each seed
=============================== =========================================

The 21 windows of the changed nets without a verdict are 2, 33, 34, 60, 63,
64, 93, 122 to 124, 126, 127, 153, 185, 212, 214, 246 to 248, 276 and 277,
along the 165 um leg of ``eco_sweep_early`` and at the register port.

The default draw lists the 13 rules that stock blocks break, as every draw
of 2.1 and 2.2. The seeded draws add one or two more, each inside a kit cell
at the places d04 found on 2.2: GATE.ACTIVE.S.4 in ``_103948_``
(AO211x2_ASAP7_75t_SL, seeds 2301 to 2303) and V1.S.4 between the two V1 cuts
of the kit's DFFHQNx1 in the reset synchronisers' flops (seed 2302, four
markers). One 2.3 net, ``_018196_``, reaches a pin 0.2 um from the marker in
``u_reg_rst_sync.second``; the marker is the cell's own pair of cuts, listed
at the same place on 2.2 by seed 62 of d04.

Not run: DRC on the other 424 windows, among them 21 that the changed nets
cross. No own DRC stands in for them.
