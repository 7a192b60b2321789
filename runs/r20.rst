r20: make releases with release 2.1
===================================

``make release-2.1`` exports the tree of commit a317d16, the 2.1 release
commit, into ``build/release-2.1/tree`` and runs ``make layout`` there, so the
2.1 layout is built by its own flow, spares, kept input buffers and sign-off
extraction included. ``make releases`` now runs 1.0, 1.1, 2.0 and 2.1 one after
the other, each to its end. The 2.1 digests are those of the clean ``make
signoff SIGNOFF_FLAGS=--release`` of that commit, written by the digest script
from its ``final.def`` (463d206f..., the development build's) and its
``final.gds`` with the date words zeroed (e15e4202...).

We ran it once in a clean clone of 45f44b2 with this change, with a build
folder of its own and every layout built from scratch::

  taskset -c 0-7 make releases

The flow pins 8 threads (12 for the router), and taskset kept all of it on 8
cores. A sign-off run of release 2.2 and a slack run shared the machine, and
its free memory fell to 2 GB during the 2.0 extraction. Nothing was killed.

=======  ===========  ============
Release  Tree         Time
=======  ===========  ============
1.0      a270643      about 8 min
1.1      a270643      about 14 min
2.0      8ea51c5      24 min
2.1      a317d16      27 min
all                   4,375 s
=======  ===========  ============

The times of 1.0 and 1.1 are read from the log and the files' times, since
the target prints none. Every layout equals its recorded digests, and
``make releases`` exited 0::

  Release layout: final.def equal (built 8d87520d41f551ed, recorded 8d87520d41f551ed)   1.0
  Release layout: final.gds equal (built e666934bf6024035, recorded e666934bf6024035)   1.0
  Release layout: final.def equal (built 8f558c6e33efec04, recorded 8f558c6e33efec04)   1.1
  Release layout: final.gds equal (built 8d65ff1ab8c0c536, recorded 8d65ff1ab8c0c536)   1.1
  Release layout: final.def equal (built ff324e1dea0e12f7, recorded ff324e1dea0e12f7)   2.0
  Release layout: final.gds equal (built 2c0c48e9da962371, recorded 2c0c48e9da962371)   2.0
  Release layout: final.def equal (built 463d206fec1d954a, recorded 463d206fec1d954a)   2.1
  Release layout: final.gds equal (built e15e42027d520816, recorded e15e42027d520816)   2.1

A second ``make releases`` with every layout up to date passed in 109 s. With
a copy of the 2.1 digest file whose DEF digest had one digit changed, ``make
release-2.1`` failed (``final.def DIFFERS``, exit 2).

The rebuilds of 1.1, 2.0 and 2.1 depend on the installed sign-off command's
extraction, which their last repair reads (signoff 1.6d here). Not measured:
the time on an idle machine, and the run's own peak memory apart from the
machine's.
