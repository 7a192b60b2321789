r08: whole flow with the leaf order and the hold ECO (netlist broken)
=====================================================================

r08 built the committed flow from an empty folder: r07's settings with the hold
ECO between detailed routing and fill. Up to the ECO it repeated r07 to the
figure, and the ECO added 65 cells and took FF hold from +9.5 to +15.0 ps with
setup unchanged at +105.1 ps and no router marker. The own checks passed on it
(utilisation 60.3%, SLVT 1.9%, strap tracks 12.2% and 10.4%, feed pitch 28.5 um,
no shape above M7, all 16 chains shifting through).

The whole sign-off run on it (s02) then found the final netlist unequal to the
synthesised one: ``cd_data[57]``, 91 registers of the commit unit and the enable
of the ten commit copy macros. The bench on the final netlist hung (gate
simulation and the power workload). The cause was the second stitch after the
tree. To move a chain's last flop it walked back from the ``scan_out`` port
through every one-input cell, and on chain 0 it passed a functional inverter
(``_074038_``) that drives both the port's buffers and commit logic. Moving that
inverter's input to the new last flop rewired the logic. The scan shift check
could not see this, since it only shifts.

The walk now stops at a cell whose output feeds anything but the next cell
towards the port, and that cell stays; only the port's own branch moves. Before
the next whole run, our own equivalence check is run on the final netlist.
