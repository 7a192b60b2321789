c02: CI on a clean clone of 32792a7
===================================

``env -u HOME .ci/run`` on a fresh clone of commit 32792a7 (the 2.1 flow with
spares, kept input buffers, the probes step and the register crossing bench),
with its own build folder, while the 1 GHz release run (s17) and a record run
(s19) shared the machine::

  PASS platform (1 s)      PASS grades (0 s)        PASS synth (31 s)
  PASS place (224 s)       PASS floorplan (19 s)    PASS function (460 s)
  PASS xcheck (0 s)        PASS formal (2 s)        PASS whitebox (33 s)
  PASS equiv (70 s)        PASS probes (1 s)        PASS early (524 s)
  12 passed, 0 failed in 799 s

13 minutes 19 seconds against 42 minutes in c01. The release rebuilds left CI
for ``make releases`` (r18), and the function checks run beside the flow
through placement. The longest path is synthesis, placement, the floorplan
check and the early run (798 s). The probes step printed all seven probes
failing their checks as they should. An earlier trial of the same two groups
on a flow without the spares took 21 minutes with a heavier load on the
machine.

Not measured: CI on an idle machine.
