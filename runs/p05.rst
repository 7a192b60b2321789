p05: buffers on the scan ports
==============================

In p04 the scan ports had no buffer. ORFS buffers the ports before global placement, when the
scan inputs drove nothing and the scan outputs were tied low, and the stitch then joined
``scan_in`` straight to the first SI and ``scan_out`` straight to the last QN net, which also
feeds functional logic. The placed netlist showed it::

  .SI(scan_in[3]));
  assign scan_out[0] = _001666_;

The stitch now puts a copy of the other outputs' port buffer on each scan input and output.
The first run with it failed the supply check::

  Check: 64 supply pins on no net
  [ERROR FLW-0950] Placement checks failed

The 32 new buffers had been made after the grid's global connection. The stitch now runs
``global_connect`` after its edits, and p06 and p07 pass.

This placement also gave a worse drop than p04 with the same grid, 1.77% on VDD and 2.48% on
VSS. The worst points were clusters of repair buffers in the end rows of the macro channels,
which reach M5 only through the rail via stacks under the one or two M5 straps of each net that
cross a 6 um channel. Rebuilding the grid on this placement, with wire loads in the power:

===========================  ========  ========  ==========
M5 straps (width at pitch)   VDD drop  VSS drop  M5 share
===========================  ========  ========  ==========
0.216 um at 5.4 um (as p04)  1.77%     2.48%     12%
0.312 um at 5.4 um           1.61%     2.37%     16%
0.216 um at 3.6 um           1.74%     1.28%     19%
0.12 um at 3.6 um            1.50%     1.51%     13%
0.12 um at 2.7 um            1.36%     1.12%     18%
0.216 um at 2.7 um           1.09%     0.95%     25%
===========================  ========  ========  ==========

The pitch matters more than the width. p06 tried 0.12 um at 2.7 um in a full run.
