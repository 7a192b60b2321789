r18: release 2.0 rebuilt from its release tree, and make releases
=================================================================

``make release-2.0`` exports the tree of commit 8ea51c5 with ``git archive``
into ``build/release-2.0/tree`` and runs ``make layout`` there, so the 2.0
layout is built by the 2.0 flow: synthesis at 1,000 ps, layout, the sign-off
extraction of the routed layout and the last repair on it, and the GDS. It
took 1,398 s on 8 to 12 threads beside other runs, in a clean clone with its
own build folder::

  Release layout: final.def equal (built ff324e1dea0e12f7, recorded ff324e1dea0e12f7)
  Release layout: final.gds equal (built 2c0c48e9da962371, recorded 2c0c48e9da962371)
  Release layout: equal to the recorded release

The recorded digests are those of a clean ``make signoff`` of 8ea51c5 (DEF
ff324e1d..., as r15; GDS with its date words zeroed by the digest script,
2c0c48e9...). The floorplan and placed DEFs and the routed stage report of the
rebuild are also identical to those of the 2.0 release build.

``make release-1.0`` (786 s) and ``make release-1.1`` (1,231 s) gave their
digests as in r16, and ``make releases``, which runs all three one after the
other, then passed in 106 s with every layout up to date.

Seen to fail: a copy of the digest file with a wrong DEF digest
(``final.def DIFFERS``, exit 2); a commit missing from a repository without a
remote (stops and names the commit); a release tree whose ``build`` is a link
(the export rule fails). The rebuild of 2.0 depends on the installed sign-off
command's extraction, which its last repair reads (signoff 1.6d).

The release rebuilds left CI (see c02) for ``make releases``.
