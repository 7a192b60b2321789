r19: make releases in the 2.1 release checkout
==============================================

In the clean checkout of the 2.1 release run (s16, s17), release 1.0 was
rebuilt by ``make signoff`` for the frozen check, and ``make release-2.0``
(beside s16, about 22 minutes) and ``make release-1.1`` (beside s17, about
18 minutes) were run there too. Each gave its recorded digests::

  Release layout: final.def equal (built 8d87520d41f551ed, recorded 8d87520d41f551ed)   1.0
  Release layout: final.def equal (built 8f558c6e33efec04, recorded 8f558c6e33efec04)   1.1
  Release layout: final.def equal (built ff324e1dea0e12f7, recorded ff324e1dea0e12f7)   2.0

with the GDS digests equal as well (e666934b..., 8d65ff1a..., 2c0c48e9...).
``make releases`` then passed in 107 s at 32792a7 with all three up to date.
