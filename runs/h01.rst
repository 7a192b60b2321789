h01: hand-off views of the release layout r11
=============================================

We built the hand-off views and their checks on r11, the release layout, in the
clean checkout that built it, once its final GDS existed. ``make -n`` showed that
only hand-off steps would run, and the build then took 20 minutes on at most four
cores while sign-off ran s04 on the same files::

  make -j2 handoff handoff-check -o build/pnr/final.def -o build/pnr/final.gds \
    -o build/pnr/routed.odb -o build/pnr/final.v

The copied GDS and netlist are identical to the final ones, and the final DEF and
GDS have the hashes that s04 recorded, so the views and s04 describe one layout.
After s04 had ended with ``SIGNOFF PASS rpl_engine: 29 passed``, the read-back
ran against its reports (6 s)::

  make handoff-readback HANDOFF_SIGNOFF=build/signoff/rpl_engine -o build/pnr/final.def \
    -o build/pnr/final.gds -o build/pnr/routed.odb -o build/pnr/final.v

Report lines::

  Scan chains PASS: 16 chains, 11704 flops
  SDC check PASS: rpl_engine_func_SS.sdc reads cleanly with the netlist and parasitics at SS
  SDC check PASS: rpl_engine_func_FF.sdc reads cleanly with the netlist and parasitics at FF
  SDC check PASS: rpl_engine_shift_SS.sdc reads cleanly with the netlist and parasitics at SS
  SDC check PASS: rpl_engine_shift_FF.sdc reads cleanly with the netlist and parasitics at FF
  Read-back PASS: no port slack of the model more than 10.0 ps above flat timing (core_rst_n reg_rst_n left out)

All four SDCs pass, and their flat port slacks match those of the reference pins
within 0.01 ps. Chains 0, 1, 11 and 15 are inverted end to end, and the lengths
and end flops match the stitcher's report after the clock tree.

Read-back against s04
---------------------

Worst port slack in the functional mode, in ps. The sign-off column is s04 with
its own extraction, the others use the router's extraction.

=====================  =========  ========  =========  =========  ======
ports                  check      sign-off  flat, pin  flat, SDC  model
=====================  =========  ========  =========  =========  ======
pd_valid, pd_data      setup SS   +142.0    +127.6     +127.5     +122.9
pd_ready               setup SS   +213.7    +207.0     +207.0     +203.8
dsp_valid, dsp_data    setup SS   +185.5    +174.4     +174.4     +171.6
dsp_ready              setup SS   +220.5    +214.0     +214.0     +214.1
lrN_valid, lrN_data    setup SS   +190.3    +178.4     +178.4     +177.3
cd_valid, cd_data      setup SS   +249.3    +245.5     +245.5     +241.9
cd_ready               setup SS   +152.3    +150.1     +150.1     +151.3
reg_* inputs           setup SS   +2746.6   +2744.6    +2744.6    +2743.7
reg_ack, reg_rdata     setup SS   +2779.4   +2779.3    +2779.3    +2778.2
core_rst_n, reg_rst_n  setup SS   +778.8    +777.1     +777.1     +1057.8
pd_valid, pd_data      hold FF    +13.6     +15.0      +15.0      +12.9
pd_ready               hold FF    +135.1    +136.6     +136.6     +138.5
dsp_valid, dsp_data    hold FF    +48.3     +50.2      +50.2      +51.9
dsp_ready              hold FF    +64.2     +61.4      +61.4      +60.4
lrN_valid, lrN_data    hold FF    +9.6      +15.0      +15.0      +13.3
cd_valid, cd_data      hold FF    +52.5     +52.4      +52.4      +54.1
cd_ready               hold FF    +27.7     +27.2      +27.2      +21.9
reg_* inputs           hold FF    +15.4     +15.5      +15.5      +14.8
reg_ack, reg_rdata     hold FF    +36.9     +37.3      +37.3      +37.7
=====================  =========  ========  =========  =========  ======

The model stays within +6.2 ps (optimistic) and -14.9 ps of flat timing in the
functional mode, and the shift mode is up to 86.7 ps pessimistic. The reset pins
are left out of the tolerance and read 280.7 ps optimistic at SS.

Sign-off reads up to 15.5 ps more setup slack than the hand-off views (on the
block's worst path) and up to 11.1 ps less hold slack (at ``lr3_data[37]`` at
SS). s04 extracts with the trimmed rules, and on r11 it reads 6.2% less
capacitance than the router, 11% less on the median net
(``scripts/extraction/compare_spef.py`` on the two SS SPEFs). At
``lr3_data[37]`` the one HB1xp67 input buffer drives 7.0 fF in sign-off and 8.9
fF in the router's extraction, and is 10.2 ps faster, while the reference pin
and the capture clock moved by less than 2 ps. The ``dsp_ready`` hold row (+9.2
ps in sign-off at SS) comes from the column missing a path, because
``u_precheck.queue_count[1]``, the flat worst end, has its own worst hold path
from a register in s04. The integration notes carry the details.

Timing on the hand-off SPEF
---------------------------

The new ``make handoff-timing`` target times the hand-off netlist with the
hand-off SPEF and SDC of each mode and corner in a plain OpenSTA session
(``scripts/handoff/timing.tcl``, 4 min 43 s at ``-j2``, two threads each). The
release checkout predates it, so it ran from the project checkout with
``BUILD=/var/cache/rpl/release_build`` and the same ``-o`` options, which
``make -n`` showed to rebuild nothing else. Worst slack in ps and the worst
path, with s04 for comparison:

======  ======  ==========  ==========  ============================================  ==========  ==========  =====================================
mode    corner  setup, h01  setup, s04  worst setup path, h01                         hold, h01   hold, s04   worst hold path, h01
======  ======  ==========  ==========  ============================================  ==========  ==========  =====================================
func    SS      +53.3       +68.8       ``u_ingress.g_capture[4].decode_q[9]`` to     +22.8       +15.7       ``lr7_data[4]`` to
                                        ``u_ingress.result_error``                                            ``u_ingress.g_capture[7].data_q[4]``
func    FF      +347.8      +348.3      ``lr7_data[1]`` to                            +15.0       +9.6        ``lr6_data[47]`` to
                                        ``u_ingress.g_capture[7].decode_q[2]``                                ``u_ingress.g_capture[6].data_q[47]``
shift   SS      +271.6      +285.2      ``u_reg_port.cap_wdata[2]`` to                +22.8       +15.7       ``lr7_data[4]`` to
                                        ``u_rob.g_entry[43].pending_q``                                       ``u_ingress.g_capture[7].data_q[4]``
shift   FF      +693.4      +699.6      ``u_reg_port.cap_wdata[4]`` to                +15.0       +9.6        ``lr6_data[47]`` to
                                        ``u_rob.g_entry[47].u_state_gate`` (ENA)                              ``u_ingress.g_capture[6].data_q[47]``
======  ======  ==========  ==========  ============================================  ==========  ==========  =====================================

The SS setup figure equals the router's own figure after its last hold repair
(53.3 ps), and FF hold sits at the repair's 15 ps target. The script stops on a
missing or empty input, on any warning while reading and on a negative slack.
We saw it fail on a missing SPEF and on a copy of the SS functional SDC with one
line naming ``pd_data[128]``::

  Timing FAIL: func SS, missing or empty input /var/cache/rpl/release_build/handoff/no_such_SS.spef
  FAIL read: Warning 366: bad_func_SS.sdc line 803, port 'pd_data[128]' not found.
  Timing FAIL: func SS, 1 problems

The target itself stopped with an error when given an empty SPEF. The SDC check
failed on the copy of the SDC, and the read-back failed on a copy of its
slack files with the FF hold slack of ``pd_data[7]`` raised by 20 ps
(``FAIL func FF pd_data[7] hold: model +35.3, flat +16.7``).

Integration notes before and after
----------------------------------

================================================  ===================  ===================
Figure                                            r03, s01             r11, s04, h01
================================================  ===================  ===================
Mean core_clk arrival, SS / FF (hand-off)         337.1 / 202.4 ps     329.2 / 198.0 ps
Skew of core_clk midpoints, SS / FF (hand-off)    54.6 / 41.4 ps       57.6 / 36.7 ps
Inverted scan chains                              0, 15                0, 1, 11, 15
Sign-off's capacitance against the router's       11.4% less           6.2% less
Most setup slack that sign-off reads above flat   31 ps                15.5 ps
Worst hold at FF, sign-off                        +3.9 ps              +9.6 ps
Power, VDD / VSS drop                             122.7 mW, 1.59% /    122.6 mW, 1.59% /
                                                  1.54%                1.54%
================================================  ===================  ===================

Not run or not checked
----------------------

* Capture (``test_mode`` high, ``scan_en`` low) as a timing mode, and any timing
  of the block inside a chip.
* The shift mode figures with the kit's unmodified libraries (the clock reaches
  109 of 11,641 core_clk and 11 of 67 reg_clk registers, no scan input is timed)
  come from a one-off OpenSTA session, not from a target.
* Which extraction is closer to silicon. Neither was compared with a field
  solver, and the hold figures of the lane results depend on it by up to 11 ps.
* ``make handoff-timing`` was not run inside the release checkout, which does not
  hold it yet.
