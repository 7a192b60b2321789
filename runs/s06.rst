s06: sign-off of release 1.1, record renewed
=============================================

``signoff run signoff/rpl_engine.toml --record`` on the layout of e01, in the
working tree of commit 5e708c4 (the bench as it stood before the review cases
of the next commit), 50 minutes on 12 cores::

  PASS  frozen       7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       4 of 4 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rpl_engine: 30 passed; not applicable: antenna, rebuilt, levels, record

The record was renewed because the ECO moves its figures: the synthesised cell
count of the 1.1 RTL (65,986 to 66,722), the timed ends (53,240 to 53,270, the
seven flops and the flag's port) and the hold slack, which the repair on
sign-off's parasitics lifted at FF. The file had last been written in s03.

The frozen check, against the rebuilt 1.0 DEF of r12, keeps ports, pins, pin
order, outline, placement and clock tree, with the seven flops and the ten
removed cells listed as exceptions:

=====================  =====
Figure                 s06
=====================  =====
cells_added            51
cells_removed          10
cells_resized          0
cells_moved            0
nets_rerouted          219
=====================  =====

=================================  ==================  ==================
Figure                             s04 (1.0, r11)      s06 (1.1, e01)
=================================  ==================  ==================
Setup SS / TT / FF, func (ps)      +68.8 / +287.3 /    +68.8 / +287.6 /
                                   +348.3              +347.5
Hold SS / TT / FF, func (ps)       +15.7 / +13.5 /     +21.4 / +19.2 /
                                   +9.6                +12.5
Setup SS, shift (ps)               +285.2              +285.2
Placed cells                       84,364              84,405
Cell area (um2)                    12,626              12,632
Utilisation                        60.1%               60.1%
Power on the workload (mW)         122.6               122.6
IR drop VDD / VSS                  1.59% / 1.54%       1.59% / 1.54%
Clock latency, skew, slew at TT    329, 52, 38 ps      328, 52, 38 ps
Router markers, DRC                0, 0                0, 0 (140 windows)
Mutants, all / control             29/30, 19/20        29/30, 19/20
=================================  ==================  ==================

The s04 figures are those of its report. The worst slew on a clock
pin at TT is now the new flop ``g_late[4].g_release.dispatched_q``, at 38.2 ps
against 60. The survivors are the two of release 1.0 (the REPLAY_LO address
compare, caught by ``make whitebox``, and the release queue's default arm,
proved by ``make formal``).

Our own checks pass on the same layout: equivalence of the final netlist with
the 1.1 RTL, scan shift through the 16 chains, layout targets and GDS layers.
Not covered: the DRC deck ran on the default draw of 140 windows, the same
windows as in s04; further draws are in the DRC record of this release.
