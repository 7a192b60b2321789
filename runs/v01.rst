v01: coverage and mutants at 1 GHz with the extra bench
=======================================================

``signoff run signoff/rpl_engine_1ghz.toml --only coverage,mutants --out
build/signoff/mutants_1ghz -j 3`` at commit cb9cd58, with the extra bench
``rpl_rob_retire_tb`` in the configuration. The draw is the default one, as in
s12::

  PASS  coverage     3 of 3 items passed, 343 s
  PASS  mutants      2 of 2 items passed, 899 s
        note: all: 93.3% by the design's own bench alone, which is what binds at a release
        note: survivor 7 (all): rtl/rpl_reg_port.sv:194: ...
        note: control: 95.0% by the design's own bench alone, which is what binds at a release
        note: survivor 108 (control): rtl/rpl_commit.sv:605: ...

  22,all,caught,rpl_rob_retire_tb.laps=2,"rtl/rpl_rob.sv:115: u_rob.free[1] stuck at 0 ..."

=====================================  ==========  ==========
Figure (1 GHz)                         s12         v01
=====================================  ==========  ==========
mutants caught, all modules            28 of 30    29 of 30
mutants caught, control logic          19 of 20    19 of 20
lines, branches                        99.7, 99.3  99.7, 99.3
=====================================  ==========  ==========

The survivors are 1.1's (7, caught by ``make whitebox``; 108, proved by
``make formal``).
