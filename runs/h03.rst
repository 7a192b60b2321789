h03: hand-off views of release 2.0 at both grades
=================================================

``make -j 2 handoff handoff-check handoff-timing`` and then ``make
handoff-readback`` in the clean checkout of 06ab9e1 and 2336cf8 (the same
layout, r15), after the sign-off runs s14 and s15 had written their timing
facts. The views are those of 1.1 (Liberty and SPEF for SS and FF, netlist,
abstract, GDS, feed points, chain trace), and the stand-alone constraints are
now eight files: each mode at each corner for each grade
(``rpl_engine_{func,shift}[_1ghz]_{SS,FF}.sdc``).

Every stand-alone SDC resolved and read cleanly with the netlist and SPEF of
its corner, and flat timing passed on all eight (worst slack in ps, on the
router's extraction):

=========  ======  ======  ========  ======
grade      mode    corner  setup     hold
=========  ======  ======  ========  ======
850 MHz    func    SS      +180.2    +30.6
850 MHz    func    FF      +342.0    +15.0
850 MHz    shift   SS      +318.3    +30.6
850 MHz    shift   FF      +704.9    +15.0
1 GHz      func    SS      +80.6     +30.6
1 GHz      func    FF      +254.0    +15.0
1 GHz      shift   SS      +142.3    +30.6
1 GHz      shift   FF      +528.9    +15.0
=========  ======  ======  ========  ======

The chain trace finds 16 chains: 0, 3, 8, 12, 13 and 14 of 777 flops, 15 of
65, the others of 776; 0, 3, 8, 13, 14 and 15 run inverted end to end.

The read-back of the timing model against flat timing, at both grades and
with sign-off's port slacks of s14 and s15 beside them, passed::

  func_1ghz SS: model at most +9.7 ps (lr6_data[22] hold) and at least -11.6 ps (lr6_data[22] setup) from flat timing
  func_1ghz FF: model at most +6.2 ps (lr6_data[22] hold) and at least -7.1 ps (lr6_data[36] setup) from flat timing
  shift SS: model at most +9.7 ps (lr6_data[22] hold) and at least -34.5 ps (dsp_valid setup) from flat timing
  Read-back PASS: no port slack of the model more than 10.0 ps above flat timing (core_rst_n reg_rst_n left out)

The model is the same file at both grades, so its margins against flat timing
are the same at each. The abstract was not compared byte for byte with 1.1's;
its pins are those that the frozen check holds. The read-back fails when a
sign-off folder that it is given lacks its timing facts (design review G7),
seen once with the 1 GHz folder pointed elsewhere::

  compare: /tmp/no_such_signoff/timing/func/SS/sta.tsv is missing; run sign-off first or leave its folder out
