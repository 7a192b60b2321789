h04: hand-off views of release 2.2
==================================

In the clean checkout of s20, on the changed layout (DEF 7699cb3d...):
``make eco-handoff eco-handoff-check`` wrote the views into
``build/eco/handoff`` (GDS, abstract LEF, netlist, Liberty and SPEF at SS and
FF, the scan chain list, the feed points, and the stand-alone constraints of
the four modes, ``func`` and ``shift`` at 850 MHz and 1 GHz, at SS and FF),
and ``make eco-handoff-readback`` compared the timing models with flat timing
and with sign-off's timing of the same layout. The read-back took sign-off's
reports of the record runs s20 and s21 (``HANDOFF_SIGNOFF`` and
``HANDOFF_SIGNOFF_1GHZ`` set to their folders), since the release runs were
still going.

* Each of the eight constraint files reads cleanly in a plain timer with the
  netlist and the corner's parasitics (``SDC check PASS``, 8 of 8).
* ``Read-back PASS: no port slack of the model more than 10.0 ps above flat
  timing (core_rst_n reg_rst_n left out)``, in all eight mode and corner
  pairs.

The views were built by the same rules as 2.0's and 2.1's. The abstract keeps
2.1's pins and outline (the frozen check of s20 and s21). The metal change
moves no port path: the new logic lies between the ROB head, the dispatch
queue's words and the commit start, all inside the block.
