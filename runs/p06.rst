p06: M5 straps every 2.7 um
===========================

Same netlist and constraints as p04, with the scan port buffers of p05 and M5 straps of
0.12 um every 2.7 um, which puts at least two straps of each net into every macro channel.

The drop fell to 1.05% on VDD and 0.95% on VSS. Setup slack fell from +73 ps (p05) to +17 ps,
on the bank select into the ESN inference (25 cells, 953 ps of cells and 60 ps of wire), and
global routing found 1,618 gcell edges over the adjusted capacity by 1,637 tracks, against 221
in p04. None was over the physical capacity.

The straps take 18% of the M5 tracks, which the channels and the lane and scan wires over the
macro rows need. We went back to about the 12% of p04 and spent it on more, narrower straps:
0.12 um every 3.6 um, 13% of the tracks (p07).
