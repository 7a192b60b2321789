s02: whole sign-off run on r08 (failed, stopped)
================================================

The sign-off command ran with ``--record`` on r08 and was stopped after 28
minutes, once the equivalence checks had failed. No figure was recorded.

Report lines::

  PASS  slack        36 of 36 items passed, 969 s
  PASS  corners      14 of 14 items passed, 973 s
        note: SS takes the project's own build/platform/asap7_m7/rcx_patterns.rules as given
  FAIL  equiv        3 of 6 items passed, 1060 s
        fail outputs: 1 of 292 outputs differ from the synthesised netlist: cd_data[57]
  FAIL  rtl          3 of 6 items passed, 1179 s
  ERROR power        0 of 1 items passed, 1198 s
        error run: the workload test=workload,seed=1 fails on the final netlist
  FAIL  gatesim      12 of 24 items passed, 1666 s

Its timing passed, but on a netlist that was not the design. The cause and the
fix are in the r08 record. The run also showed that every corner now reads the trimmed RC rules.
