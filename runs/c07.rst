c07: CI at commit 510a6f2
=========================

``.ci/run`` on a clean clone of commit 510a6f2, with a new empty folder as
HOME and a bare PATH (``env -i``), beside the release make of s27. It took
1,145 s and passed every step::

     PASS platform (1 s)
     PASS grades (0 s)
     PASS synth (21 s)
     PASS place (192 s)
     PASS floorplan (29 s)
     PASS function (504 s)
     PASS xcheck (1 s)
     PASS formal (2 s)
     PASS whitebox (32 s)
     PASS equiv (70 s)
     PASS probes (1 s)
     PASS eco-src (0 s)
     PASS early (597 s)
     PASS eco-function (534 s)
  14 passed, 0 failed in 1145 s
