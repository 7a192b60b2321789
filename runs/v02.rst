v02: register crossings at several phases in the 1 GHz runs
==========================================================

At 1 GHz the bench runs ``core_clk`` at 1.000 ns and ``reg_clk`` at exactly
5.0 ns from a fixed start, so every ``reg_clk`` edge falls 873 ps after a
``core_clk`` edge and the register port's synchronisers and qualified data are
met at one phase only (review item H7). The bench files and ``design.json``
are locked, so the phase is moved in an extra bench instead.

``tests/bench/rpl_reg_crossing_tb.sv`` (top ``rpl_reg_crossing_tb``) runs about
300 register accesses against random traffic on 16 SAs: ID, CONTROL and
read-only writes, unmapped reads and writes, DROP and REPLAY reads checked
against the releases counted at ``cd_*`` before edge 0 and before ``reg_ack``,
eight SA inits (a committed packet is new again after the acknowledge and a
replay after that), a stray lane result and a lane conflict with their STATUS
bits and write-1-to-clear, and ENABLE cleared and set again. It checks the
handshake rules and bounds of the interface document (6 edges, 9 for SA_INIT,
6 back to idle). One run sets ``reg_clk`` to 5.038 ns, so its edge slides 38 ps
a cycle against 1 GHz, and the other keeps 5.0 ns with 100 ps of random jitter.
Both are within 1% of the specified period. The bench bins the phase of the
``reg_clk`` edge that passes the request to the core (edge 1) and of the edge
that catches the acknowledge (two before ``reg_ack`` rises) into tenths of the
``core_clk`` cycle, and fails unless all ten are seen.

``signoff run signoff/rpl_engine_1ghz.toml --only lock,design,bench,coverage,mutants
--out OUT -j 4`` on a clone of 8ea51c5 with the new bench and its
``[[extra_bench]]`` entry, 14 min 45 s::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 15 s
  PASS  coverage     3 of 3 items passed, 351 s
  PASS  bench        16 of 16 items passed, 402 s
  PASS  mutants      2 of 2 items passed, 882 s
        note: survivor 7 (all): rtl/rpl_reg_port.sv:194: ...
        note: survivor 108 (control): rtl/rpl_commit.sv:605: ...

The sign-off command runs an extra bench in coverage and mutants only, not in
``bench``. The coverage log of ``reg_period_ns=5.038,seed=1`` (run with
``+period_ns=1``)::

  phases within the core_clk cycle (10 bins of 100.0 ps): request passed, acknowledge caught
       0 to  100 ps     29     33
     100 to  200 ps     26     23
     200 to  300 ps     32     32
     300 to  400 ps     31     31
     400 to  500 ps     23     22
     500 to  600 ps     33     33
     600 to  700 ps     31     33
     700 to  800 ps     31     29
     800 to  900 ps     32     29
     900 to 1000 ps     30     33
  ordinary accesses acknowledged after 4 edges: 289
  ordinary accesses acknowledged after 5 edges: 1
  SA_INIT writes acknowledged after 5 edges: 8
  6099 packets released in 16100 core_clk cycles
  BENCH PASS

The jittered run saw every bin as well (24 to 44 requests a bin). The same
command on ``signoff/rpl_engine.toml`` (850 MHz, ``-j 3``) passed all five
checks in 18 min 2 s, with every bin seen in both runs (21 to 38 a bin) and
mutants at 29 of 30 and 19 of 20, the same survivors.

=====================================  ==================  ==================
Figure (1 GHz)                         before (s12, v01)   v02
=====================================  ==================  ==================
request phases seen, of 10 bins        1 (873 ps)          10 in each run
acknowledge phases seen, of 10 bins    1                   10 in each run
mutants caught, all                    29 of 30            29 of 30
mutants caught, control                19 of 20            19 of 20
lines, branches                        99.7, 99.3          99.7, 99.3
=====================================  ==================  ==================

The new bench catches no mutant of the default draw that the other benches
miss. Mutants 7 and 108 survive as in v01.

Seen to fail:

* With ``+reg_period_ns=5.0`` and no jitter at 1 GHz, which is the main
  bench's clocking, the bench reports ``the crossings met 1 and 1 phases of
  core_clk, fewer than 10`` and ``BENCH FAIL``.
* A scratch copy of the register port (not committed) took the acknowledge
  without its synchroniser and loaded the read data register half a
  ``core_clk`` cycle after the acknowledge. At 850 MHz both runs fail (27 and
  42 errors, for example ``DROP_LO read 0, expected 9 to 10``). At 1 GHz both
  pass. The core answers an ordinary access a whole number of cycles after it
  takes the request, so at 1 GHz the ``reg_clk`` edge that catches the
  acknowledge always falls at least one ``core_clk`` cycle after it changes,
  whatever the phase of the request. Sliding the phase covers the request
  side. It does not bring the acknowledge within one ``core_clk`` cycle of
  the catching edge at 1 GHz.

Not covered: resets during the accesses (the 850 MHz ``test=resets`` run
covers them), the high counter words (mutant 7 survives as before), and the
synchronisers' resolution time, which no RTL simulation shows.
