Own sign-off checks
===================

``make signoff`` runs the sign-off command and then ``make -k own-checks``, which holds the
final layout to the specification's targets that the command does not measure. Each check was
run once on a bad input made for it, and failed as shown.

=====================  ==================================  ===========================================
Check                  Bad input                           Result
=====================  ==================================  ===========================================
utilisation            placed DEF with one extra row far   ``FAIL utilisation 22.5% of the core
                       above the die, so the core grows    (38233.7 um2 of 170144.8 um2), at least 56%``
SLVT share             placed DEF with 30,000 LVT logic    ``FAIL slvt 30809 of 77433 cells (39.8%),
                       cells changed to their SLVT twins   at most 28%``
M6 and M7 tracks       placed DEF with the M7 straps       ``FAIL tracks M7 straps take 2730 of 4436
                       4 um wide instead of 0.544 um       tracks (61.5%), at most 25%``
M7 feed points         sign-off configuration with one     ``FAIL feed points VDD 88 points, 8 off the
                       column of VDD points moved to       VDD M7 straps, widest pitch 716.4 um,
                       x = 999 um                          at most 30 um``
GDS top layer          one-cell GDS with a box on M8       ``FAIL gds_layers bad_top: M8 (80/0):
                       (80/0)                              1 shapes``
scan shift             placed netlist with the SI pin of   ``SCAN chain 11: 776 flops, 841 bits
                       one flop of chain 11 tied to 0      compared, 409 wrong``, then
                                                           ``SCAN FAIL: 1 of 16 chains``
=====================  ==================================  ===========================================

The first four are items of ``scripts/check_layout_targets.tcl``, which also fails when its DEF
or the sign-off configuration is missing, and make fails unless the script ends with its PASS
line. The grown core also failed both feed point items, since the points no longer reach the
new core edge. The scan shift fails on a simulator exit status other than 0 and on a log without
``SCAN PASS``. The hold cells before SRAM inputs (design review R7) are printed as a figure and
judged by nobody.

The sign-off command now plants one fault for each of these checks in a copy
of the project (``[[fault]]`` entries of ``signoff/rpl_engine.toml``, files in
``tests/faults/``): M7 straps four times as wide, an M8 strap in the GDS, one
scan input left open in the final netlist, and the dispatch queue count left
out of reset for the four-state check. Each check passed on the clean copy and
failed on its fault in runs s03 and s04 (``faults 4 of 4``).

On the release layout (r11, run s04) every check passes::

  ok   utilisation            60.1% of the core (38903.9 um2 of 64690.1 um2), at least 56%
  ok   slvt                   1377 of 84364 cells (1.6%), at most 28%
  ok   tracks M6              straps take 434 of 3561 tracks (12.2%), at most 25%
  ok   tracks M7              straps take 462 of 4436 tracks (10.4%), at most 25%
  ok   feed points VDD        88 points, 0 off the VDD M7 straps, widest pitch 28.5 um, at most 30 um
  ok   feed points VSS        88 points, 0 off the VSS M7 straps, widest pitch 28.5 um, at most 30 um
  figure sram_input_hold_cells 60 (driving 60 of the 2650 SRAM input pins)
  ok   gds_layers   rpl_engine: no shape on M8, M9, V7, V8, V9
  SCAN PASS: 16 chains

On the earlier layout of r03 every check passed too::

  ok   utilisation            61.0% of the core (39444.0 um2 of 64690.1 um2), at least 56%
  ok   slvt                   361 of 92061 cells (0.4%), at most 28%
  ok   tracks M6              straps take 434 of 3561 tracks (12.2%), at most 25%
  ok   tracks M7              straps take 462 of 4436 tracks (10.4%), at most 25%
  ok   feed points VDD        88 points, 0 off the VDD M7 straps, widest pitch 28.5 um, at most 30 um
  ok   feed points VSS        88 points, 0 off the VSS M7 straps, widest pitch 28.5 um, at most 30 um
  figure sram_input_hold_cells 471 (driving 628 of the 2650 SRAM input pins)
  ok   gds_layers   rpl_engine: no shape on M8, M9, V7, V8, V9
  SCAN PASS: 16 chains

The constraints set no ``set_max_transition -clock_path``, so no check of our own reads the
clock slew at every pin. Sign-off's clocks check holds the register clock pins to 60 ps at the
typical corner.
