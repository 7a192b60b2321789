c04: CI with the release 2.2 bench
==================================

``env -u HOME .ci/run`` on a clean clone of commit 943281d, beside the 1 GHz
release run of s22. It took 1,131 s and passed every step::

     PASS function (534 s)
     PASS equiv (70 s)
     PASS probes (1 s)
     PASS eco-src (1 s)
     PASS early (613 s)
     PASS eco-function (484 s)
  14 passed, 0 failed in 1131 s

The 2.2 step ran lock, design, bench, coverage and mutants of the 850 MHz 2.2
configuration on the patched copy, with the bench patch that c03 lacked. A
first start at 08:35, beside two record runs, was stopped at 08:46 when free
memory fell under 2 GB.
