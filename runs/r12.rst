r12: release 1.0 rebuilt from the 1.0 RTL
==========================================

``make release-1.0`` on a tree with the 1.1 RTL. The 1.0 RTL comes from
``releases/1.0/rtl`` (a copy of ``rtl/`` at commit d032919), and the flow,
constraints and platform trim are the tree's own, unchanged for 1.0. Synthesis,
layout and the GDS merge ran in ``build/release-1.0`` in 6 minutes 33 seconds on
8 threads (12 for the detailed router).

The DEF equals the one that ``make signoff`` wrote from a clean checkout of
d032919. The GDS equals the one of the 1.0 release build once the twelve date
words of its BGNLIB and BGNSTR records are zeroed; KLayout writes the time of
the merge there, so the raw file never repeats. The digests are in
``releases/1.0/layout.sha256``, and ``scripts/release/layout_digest.py`` does
the comparison::

  Release layout: final.def equal (built 8d87520d41f551ed, recorded 8d87520d41f551ed)
  Release layout: final.gds equal (built e666934bf6024035, recorded e666934bf6024035)
  Release layout: equal to the recorded release

The same script fails on the 1.1 GDS (``final.gds DIFFERS``), which is how it
was seen to fail once. The GDS digest was taken from the GDS of the release
build of commit 25a43d5, whose DEF has the same digest as d032919's; the raw
GDS of d032919's own build was not kept.
