r04: scan chains by clock gate branch
=====================================

The chains were stitched by location in r03, so most scan inputs followed a flop
of another clock gate branch. The branches reach their flops up to 60 ps apart,
and hold repair buffered 6,487 scan inputs. In r04 the stitcher groups the flops
by the gate that clocks them (294 branches and the ungated flops on the main
chains, three on the ``reg_clk`` chain), takes branches nearest first and the
flops of a branch nearest first, and cuts the one sequence into 15 chains of 775
or 776 flops. The rest of the flow was r03's, with a 10 ps hold aim.

==============================  ==================  ==================
Figure                          r03                 r04
==============================  ==================  ==================
Branch changes in the chains    (not counted)       294
Hold cells                      10,770              3,126
before SRAM inputs (pins)       471 (628)           249 (357)
before scan inputs (pins)       6,487               358 (311)
on other paths                  3,812               2,519
Cells, cell area                92,016, 13,164 um2  84,539, 12,749 um2
Setup SS, routed                +71.4 ps            +105.6 ps
Hold SS / FF, routed            +15.6 / +6.1 ps     +26.2 / +8.4 ps
==============================  ==================  ==================

Routed figures are by the router's extraction. A sign-off timing run on r04
(``--only slack``, with the trimmed RC rules of x01) gave +113.1 ps of setup and
+6.3 ps of hold at FF. A first sign-off timing run on r04 with the kit's rules
was stopped when x01 found them wrong.

The worst FF hold path ran from ``u_commit.g_bypass[0].entry_window[294]`` into
``wd_in`` of a pre-check window macro. The report showed the SRAM clock 35 ps
after the bypass register's, because the tree builder rooted a buffer of its own
behind the SRAM's own clock buffer, which it had balanced with the registers.
The next class was scan inputs inside one branch (``p3_window[194]`` to
``p3_window[183]``), whose two leaf buffers differed by 29 ps. Both classes were
met at the repair's 10 ps aim on estimated wires and lost 2 to 4 ps to the
routed clock nets and extraction.
