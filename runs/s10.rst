s10: the 1 GHz configuration on r13 (failed, stopped)
=====================================================

The first whole run of ``signoff/rpl_engine_1ghz.toml``, on r13, with
``--record``. It was stopped after the power and IR checks, because two
failures had already decided the next layout and the configuration:

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 5 ports meet logic with no buffer or pad between: dsp_data[80], ...
  FAIL  power        3 of 4 items passed
        fail period/core_clk: the workload test=workload,seed=1 runs core_clk at 1.176 ns, and the mode func signs it off at 1 ns
  ERROR ir           0 of 1 items passed

The ports are r13's fault (fixed in r15). The period came from ``design.json``,
which both configurations read; the 1 GHz configuration now reads
``design_1ghz.json``, with core_clk at 1.000 ns. Before it was stopped the run
passed lock, placement, size, structure, design, grid, bench, coverage,
crossings, equiv, frozen, macros, parasitics, slack, corners, rtl, lvs, gatesim
and routing. Nothing was recorded. drc, clocks, sdc, goals, faults and record
did not run.
