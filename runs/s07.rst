s07: make signoff from a clean checkout, stopped by a full disk
================================================================

A fresh clone of commit 674fb0e, with ``build`` linked to an empty folder and
HOME unset, ran ``make signoff SIGNOFF_CORES=12``. The build part passed: the
1.0 rebuild matched its digests again, the netlist difference and the patch
gave the same lists as e01, and the final DEF and GDS (date stamps left out)
equal those of e01::

  Release layout: final.def equal (built 8d87520d41f551ed, recorded 8d87520d41f551ed)
  Release layout: final.gds equal (built e666934bf6024035, recorded e666934bf6024035)
  Patch: 7 registers added, 0 removed, 2 changed, 1 outputs changed; 42 gates copied, 76 nets reused
  ECO: 50 cells added, 10 removed, largest legalisation move 2.1 um
  final.def 8f558c6e33efec04..., the same as e01's

The sign-off command then passed 18 checks, frozen and slack among them, until
the disk filled with the window clips of the DRC draws running beside it
(d01). The timing audit of the ``sdc`` and ``exceptions`` checks could not
write its files and ended as errors; the run did not reach a verdict, and the
own checks did not run. We freed the disk and ran ``make signoff`` again in
the same checkout, which found the layout up to date and ran the sign-off
command and the own checks only (s08).
