v04: directed reset cases of the register port (release 2.3 bench)
===================================================================

The 2.3 bench patch continues the ``resets`` run with ``test_reset_repeat``,
written from the interface's reset rules. It drives the register pins itself,
so ``reg_req`` can stay high for H = 0 to 20 edges after ``reg_ack``, runs
``reg_clk`` at 5.0137 ns so that the edges drift against ``core_clk`` at both
grades, and checks every handshake (acknowledged within 200 cycles, ``reg_ack``
rising only while ``reg_req`` is high and falling only after it fell). Each
error names its case and sweep point, and each case prints its first failing
point.

* Case 1: a write of 1 to CONTROL with a core reset of 4 ``core_clk`` cycles
  started one cycle at a time from three ``reg_clk`` edges before ``reg_ack``
  to three after it, times H. Where ``reg_ack`` rose before ``core_rst_n``
  fell, CONTROL must read 0; elsewhere 0 or 1, matching ``pd_ready``. CONTROL
  is read at every point during the sweep, and ``pd_ready`` watched to the
  sweep end at every fifth point (59 of 294 strict points at 850 MHz, 72 of 357
  at 1 GHz), to keep the run short.
* Case 2: a write of 1 to CONTROL, ``core_rst_n`` falling 0.05 to 0.95 of a
  ``core_clk`` cycle after edge 0, ``reg_rst_n`` 0 to 5 cycles after it, the
  core reset 4 cycles, the register reset 5 ``reg_clk`` cycles; CONTROL must
  read 0 and ``pd_ready`` stay low to the sweep end at all 60 points.
* Case 3: an SA_INIT write swept as case 1, then a read of ID once ``reg_ack``
  is low; the read must return the ID and meet its bound (6 from its edge 0,
  or 12 from the first edge after the core reset where the reset met the read
  or the read started in the hold-off).

Results
-------

``signoff run ... --only lock,design,bench`` with the run at seed 1, in copies
of the project:

=============== ======================= ================ =======================
RTL             case 1                  case 2           case 3
=============== ======================= ================ =======================
2.2, 850 MHz    263 of 567 points fail  60 of 60 fail    34 of 588 fail
2.2, 1 GHz      322 of 672 fail         60 of 60 fail    28 of 672 fail
first mend, 850 567 pass                60 pass (1 fails 1 of 588 fails
                                        at seed 2)
first mend, 1G  672 pass                6 of 60 fail     3 of 672 fail
2.3, 850 MHz    567 pass                60 pass          588 pass
2.3, 1 GHz      672 pass                60 pass          672 pass
=============== ======================= ================ =======================

First failing points on the 2.2 RTL: case 1 with H = 1 (850 MHz) or 0 (1 GHz)
and ``core_rst_n`` falling 0.10 or 0.09 ``reg_clk`` cycles after ``reg_ack``
rose, CONTROL read 1; case 2 at its first point; case 3 with H = 0 and
``core_rst_n`` falling 1.39 (1.32) cycles before ``reg_ack`` rose, the ID read
acknowledged after 125 (107) edges. The first mend's failures are described in
e04. On 2.3 the run passed at seeds 1 to 8 as ``reset_repeat`` alone and the
whole ``resets`` run at seeds 1 to 4, at both grades. At 850 MHz the ID reads
that met a reset took up to 12 edges from their edge 0, at 1 GHz up to 10.
The new cases take about 25 s of simulation per run.

The same patch raises the ID to 0x52504C04 and lets the locked bench's own
bounds follow the interface: an access that meets a core reset, or starts in
the hold-off, takes the bound of 12 from the first edge after the reset, and
the return to idle counts from the later of ``reg_req`` sampled low and that
edge. The crossing bench (``tests/bench/rpl_reg_crossing_tb.sv``) polls STATUS
right after its bring-up and takes the same bound for those accesses.

``review_cases`` failed on 2.3 at 850 MHz before the patch changed
``init_boundary``: the faster return to idle starts its rounds at other
phases of ``reg_clk`` to the read slots, and its 16 rounds met C0 - P3 at 2
four times but never at 0. The sweep now runs again from a later ``reg_clk``
edge, up to four sweeps, until both distances are met; every distance met is
still judged.

Not run: the cases at seeds other than those named, a STATUS clear or an SA
init in the case 1 sweep in place of the write of ENABLE, and the bench's own
core reset handling, which still accepts ENABLE set again within six
``reg_clk`` cycles of its acknowledge.
