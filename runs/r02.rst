r02: first routes
=================

Same netlist as p07 and the SRAM clock buffers of r01, in three runs: with the ROB descriptor
macros abutted as placed (r02a), with a gap between them (r02b), and with the wire estimates
taken from the extraction rules as well (r03, the layout that is kept).

The first route took 23 s on 12 threads and left one marker, an M4 spacing fault::

  violation type: Metal Spacing
      srcs: net:_011709_ inst:u_rob.u_desc_lo.u_macro
      bbox = (268.2380, 115.0560) - (268.2620, 115.1040) on Layer M4

The net is ``u_rob.u_desc_hi.u_macro/rd_out[0]``, whose pin lies 48 nm above the macro's lower
edge. With the two ROB descriptor macros abutted, the wire into that pin came too close to the
obstruction of ``u_desc_lo`` below, and the router had warned of it before routing (DRT-9934).
The floorplan now stands the two halves 2.016 um apart (both halos, in whole M4 pitches, so that
the pins stay on the tracks). The next route had no marker.

r02b showed that the router's wire estimates from the platform's layer values were far from its
extraction. On the routed layout, the clock latency at the registers read 349 to 427 ps at SS
with estimates from the global routes, and 306 to 365 ps once extracted with the platform's
rules. The tree had been balanced and hold repaired against the first figures, and hold came
to only +3.2 ps after extraction, against a 10 ps margin. With the extraction rules named for
the estimates (tools/parasitics.tcl), the same layout read 307 to 362 ps before extraction.

=================================  ============  ============  ============
Figure                             r02a          r02b          r03
=================================  ============  ============  ============
ROB descriptor macros              abutted       2.016 um gap  2.016 um gap
Estimates from                     layer values  layer values  rules
Setup WNS at SS, placed            +78.0 ps      +116.0 ps     -78.4 ps
Setup WNS at SS, global route      +65.4 ps      +99.4 ps      +28.0 ps
Setup WNS at SS, routed            not read      +104.7 ps     +71.4 ps
Hold WNS, routed, extracted        not read      +3.2 ps       +6.1 ps (FF)
Edges over adjusted capacity       497           5,675         7,055
Router markers                     1             0             0
Hold cells                         9,456         12,259        10,770
=================================  ============  ============  ============

No gcell edge was over its physical capacity in any run: the adjusted capacity keeps 25% of
every layer back, and the later runs fill more of it, for a reason we have not traced. Each
placement differs (the placed setup slack moved by 190 ps between them, all repaired by the
tree stage), and hold cells come and go with it. The detailed router closed r02b and r03 with
no marker in about a minute.
