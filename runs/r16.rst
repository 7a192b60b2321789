r16: releases 1.0 and 1.1 rebuilt from the 1.1 release tree
============================================================

``make release-1.0`` and ``make release-1.1`` export the tree of commit
a270643 with ``git archive`` into ``build/release-1.1/tree`` and make there,
so both releases are built by the flow that built them. 1.0 took 9 minutes 50
seconds (synthesis, layout and GDS of the 1.0 RTL), 1.1 another 18 minutes
(the 1.1 synthesis, the ECO with its sign-off extraction, repair and GDS), on
8 threads beside other runs::

  Release layout: final.def equal (built 8d87520d41f551ed, recorded 8d87520d41f551ed)
  Release layout: final.gds equal (built e666934bf6024035, recorded e666934bf6024035)
  Release layout: equal to the recorded release

  Release layout: final.def equal (built 8f558c6e33efec04, recorded 8f558c6e33efec04)
  Release layout: final.gds equal (built 8d65ff1ab8c0c536, recorded 8d65ff1ab8c0c536)
  Release layout: equal to the recorded release

The 1.1 DEF digest is the one that ``make signoff`` gave from a clean checkout
of a270643 (8f558c6e...); the GDS digest, with date stamps zeroed, was taken
from that build and agrees with the 1.1 dev build of e01. The 1.1 rebuild
depends on the installed sign-off command, whose extraction the ECO's repair
reads (signoff 1.6d here).

The tree is fetched from the first remote when a shallow clone lacks the
commit; a shallow clone with its remote renamed fetched and exported it, and
a repository without the commit stops with the commit named. CI runs
``make release-1.0`` and leaves ``make release-1.1`` out, because its sign-off
extraction alone takes 12 to 17 minutes.
