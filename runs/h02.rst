h02: hand-off views of release 1.1
==================================

``make -j 4 handoff handoff-check handoff-readback handoff-timing`` on the layout
of e01, after s06 had ended with ``SIGNOFF PASS``, whose reports the read-back
compares against. The views now come from the ECO's final database
(``build/eco/final.odb``). It took about 15 minutes on four cores, beside DRC
draws on others.

Report lines::

  Scan chains PASS: 16 chains, 11711 flops
  SDC check PASS: rpl_engine_func_SS.sdc reads cleanly with the netlist and parasitics at SS
  SDC check PASS: rpl_engine_func_FF.sdc reads cleanly with the netlist and parasitics at FF
  SDC check PASS: rpl_engine_shift_SS.sdc reads cleanly with the netlist and parasitics at SS
  SDC check PASS: rpl_engine_shift_FF.sdc reads cleanly with the netlist and parasitics at FF
  Read-back PASS: no port slack of the model more than 10.0 ps above flat timing (core_rst_n reg_rst_n left out)
  Worst setup func SS: +53.3 ps from u_ingress.g_capture[4].decode_q[9]$_DFF_P_/QN to u_ingress.result_error$_DFF_P_/D
  Worst hold func SS: +21.4 ps from lr7_data[4] to u_ingress.g_capture[7].data_q[4]$_DFF_P_/D
  Worst setup func FF: +348.6 ps from lr7_data[1] to u_ingress.g_capture[7].decode_q[2]$_DFF_P_/D
  Worst hold func FF: +15.0 ps from u_commit.g_slot[2].handle_q[19]$_DFF_P_/QN to u_commit.g_slot[2].handle_q[26]$_DFF_P_/SI

The abstract LEF is byte for byte that of h01. Worst port slacks against h01:

======  ======  ==================  ==================
mode    corner  port setup, h01/h02 port hold, h01/h02
======  ======  ==================  ==================
func    SS      +127.6 / +126.2     +22.8 / +21.4
func    FF      +347.8 / +348.6     +15.0 / +15.5
shift   SS      +777.1 / +775.8     +22.8 / +21.4
shift   FF      +940.6 / +941.5     +15.0 / +15.5
======  ======  ==================  ==================

The largest single changes are ``cd_data[0]`` hold at SS (+192.8 to +218.1 ps),
whose release slot clock net took a new flop and was routed again, and
``lr3_data[37]`` setup at SS (+351.7 to +329.0 ps), which got the ECO's one hold
buffer. ``cd_data[12]``, constant in 1.0, is timed at +306.3 ps setup and
+230.3 ps hold at SS. The hand-off SPEF still comes from the router's
extraction; the ECO's own repair read sign-off's.
