r14: every port net kept from global placement (stopped)
========================================================

To keep repair from folding a port buffer into logic (r13), every signal net
between a port and its buffer was marked dont-touch after global placement.
The run was stopped at global route: hold repair could no longer pad the lane
inputs on their port nets, and the tree stage's repair left three ends short
that it would have padded before::

  Stage global_route: slow hold worst slack -27.5 ps, 3 failing endpoints
  Stage global_route: fast hold worst slack -16.7 ps, 3 failing endpoints

  Startpoint: lr7_data[29] (input port clocked by core_clk)
  Endpoint: u_ingress.g_capture[7].data_q[29]$_DFF_P_
  -27.56   slack (VIOLATED)

Setup was +88.0 ps at global route. The input buffer of ``lr7_data[29]`` was
already gone when the nets were marked, so its port drove the flop directly.
Only output nets are kept from r15 on.
