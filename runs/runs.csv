run,netlist,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilisation_pct,decided
p01,RTL in progress (66360 cells),place (checks failed),,,,,not routed,,,reset ports need an input delay; synchroniser first stages found by fanout too
p02,RTL in progress (66360 cells),place,25.1,0,3.6,1586 tracks on 1532 edges over adjusted capacity; none over physical,not routed,11432,58.4,first grid dropped 2.6% (VDD) and 2.8% (VSS); denser M5 and M6; test_mode cut from the flow SDC
p03,RTL in progress (66360 cells),place,-100.0,-11649,4.9,711 tracks on 664 edges over adjusted capacity; none over physical,not routed,11408,58.4,ingress to ROB path is the one to watch
p04,first full synthesis (67034 cells),place,86.4,0,4.9,229 tracks on 221 edges over adjusted capacity; none over physical,not routed,11385,58.3,flow through placement passes its checks; scan ports left unbuffered
p05,first full synthesis (67034 cells),place (checks failed),73.1,0,11.0,,not routed,11386,58.4,scan port buffers need global_connect; channel rows set the drop
p06,first full synthesis (67034 cells),place,17.1,0,11.0,1637 tracks on 1618 edges over adjusted capacity; none over physical,not routed,11375,58.3,M5 every 2.7 um costs routing and slack
p07,first full synthesis (67034 cells),place,77.5,0,11.1,201 tracks on 198 edges over adjusted capacity; none over physical,not routed,11406,58.4,M5 0.12 um every 3.6 um; committed layout
p08,pipelined RTL (66008 cells),place,112.6,0,11.8,,not routed,11914,58.6,bypass search in C1 and three-stage lane results lift placed setup by 35 ps
r01,pipelined RTL (66008 cells),cts,133.0,0,10.0,,not routed,12520.0,59.5,SRAM clock pins behind buffers of their own before the tree; tapping leaves or the tree after it left them 46 to 477 ps late
r02a,pipelined RTL (66008 cells),route,65.4,0,10.0,511 tracks on 497 edges over adjusted capacity; none over physical,1,12851.0,60.1,ROB descriptor macros abutted: one M4 spacing marker at u_desc_hi rd_out[0]; halves now 2.016 um apart
r02b,pipelined RTL (66008 cells),route,104.7,0,3.2,5832 tracks on 5675 edges over adjusted capacity; none over physical,0,13409.4,60.9,estimates from layer values put the clock 40 to 60 ps late; the extraction rules now feed the estimates
r03,pipelined RTL (66008 cells),route,71.4,0,6.1,7397 tracks on 7055 edges over adjusted capacity; none over physical,0,13164.3,60.5,layout kept; sign-off at SS +102.5 ps setup and +3.9 ps hold at FF
s01,pipelined RTL (66008 cells),sign-off,102.5,0,3.9,none over physical,0,13166,61.0,SIGNOFF PASS in both modes at SS TT FF; workload named with its seed
x01,pipelined RTL (66008 cells),extraction,,,,,,,,sign-off read the kit's ten-level RC rules on the seven-layer LEF (5.5% low); every corner now names the trimmed rules
r04,pipelined RTL (66008 cells),route,105.6,0,8.4,5229 tracks on 5118 edges over adjusted capacity; none over physical,0,12749.4,59.9,chains by clock gate branch: scan hold cells 6487 to 358; FF hold limited by SRAM clocks 35 ps late and leaf skew
r05,pipelined RTL (66008 cells),route,57.3,0,8.5,not kept,0,12750.6,59.9,SRAM clock pins on their own buffers: SRAM hold cells 249 to 55; a 15 ps aim quadruples scan hold cells
r06,pipelined RTL (66008 cells),route,96.3,0,5.9,not kept,0,12839.3,60.0,a 15 ps aim alone leaves FF hold at +5.9 ps (control run)
r07,pipelined RTL (66008 cells),route,105.1,0,9.5,5590 tracks on 5473 edges over adjusted capacity; none over physical,0,12739.2,59.9,chains ordered by leaf after the tree: scan hold cells 1435 to 1011; ECO on the routed database takes FF hold to +15.0 ps with 65 cells
r08,pipelined RTL (66008 cells),route,105.1,0,15.0,5590 tracks on 5473 edges over adjusted capacity; none over physical,0,12743.0,59.9,hold ECO after routing: 65 cells; the second stitch rewired a shared inverter (found by s02)
s02,pipelined RTL (66008 cells),sign-off (stopped),,,,,,,,final netlist unequal to synthesis (cd_data[57] and 91 registers); gate simulation hangs
r09,pipelined RTL (66008 cells),route,52.6,0,15.0,7180 tracks on 7032 edges over adjusted capacity; none over physical,0,12623.1,59.7,chain ends move only their own branch; equivalent to the RTL
s03,pipelined RTL (66008 cells),sign-off,68.8,0,7.8,none over physical,0,12625,,SIGNOFF PASS with faults 4 of 4; recorded; port budgets picked 7 ps apart at FF by flow and sign-off
r10,pipelined RTL (66008 cells),route,52.6,0,15.0,7180 tracks on 7032 edges over adjusted capacity; none over physical,0,12624.1,59.7,ECO reads the port budgets on the routed layout: 80 cells
r11,pipelined RTL (66008 cells),route (clean checkout),52.6,0,15.0,7180 tracks on 7032 edges over adjusted capacity; none over physical,0,12624.1,60.1,built by make signoff from commit 25a43d5; DEF identical to r10
s04,pipelined RTL (66008 cells),sign-off (make signoff),68.8,0,9.6,none over physical,0,12626,60.1,SIGNOFF PASS and own checks pass from a clean checkout; FF hold 0.4 ps short of the 10 ps aim on lane inputs
h01,pipelined RTL (66008 cells),hand-off views on r11,53.3,0,15.0,,,,,stand-alone SDCs read cleanly; read-back within 10 ps of flat timing; flat timing on the hand-off SPEF closes at SS and FF
s05,pipelined RTL (66008 cells),sign-off (release),68.8,0,9.6,none over physical,0,12626,60.1,SIGNOFF PASS with --release on r11: release 1.0
r12,1.0 RTL (66008 cells),route (release-1.0 rebuild),,,,,0,,,DEF and GDS (date stamps zeroed) equal to release 1.0's digests
e01,1.1 RTL (66744 cells),ECO on the 1.0 layout,68.8,0,12.5,none (incremental),0,12632,60.1,51 cells added and 10 removed; repair on sign-off's parasitics at a 12 ps hold aim (1 buffer; 15 ps would add 160)
s06,1.1 RTL (66722 cells),sign-off (record renewed),68.8,0,12.5,none over physical,0,12632,60.1,SIGNOFF PASS on e01; frozen check passes with the ECO's exceptions
h02,1.1 RTL (66744 cells),hand-off views on e01,53.3,0,15.0,,,,,abstract unchanged; stand-alone SDCs read cleanly; read-back within 10 ps; cd_data[12] timed
d01,1.1 RTL (66744 cells),DRC draws on e01,,,,,0,,,211 of 696 windows checked with a verdict (30.3%); four fifths not reached; 16 draws reach 59.2%
s07,1.1 RTL (66722 cells),sign-off (make signoff; failed),,,,,,,,clean checkout of 674fb0e; layout equal to e01; disk full during the timing audit: no verdict
s08,1.1 RTL (66722 cells),sign-off (make signoff),68.8,0,12.5,none over physical,0,12632,60.1,SIGNOFF PASS (31) and own checks pass from a clean checkout of 674fb0e; figures equal s06
s09,1.1 RTL (66722 cells),sign-off (release),68.8,0,12.5,none over physical,0,12632,60.1,SIGNOFF PASS with --release on the layout of s08: release 1.1
m01,1.1 RTL (66722 cells),1.1 layout timed at 1 GHz,-107.2,-736.4,21.4,,,,,30 of 26619 endpoints fail; cell delay 850 to 980 ps on the 20 worst; synthesis for the lane decode and the commit loop C3 decision
r13,1.1 RTL at 1 GHz (67486 cells),route,77.9,0,12.2,1795 edges over adjusted capacity; none over physical,0,12669.6,59.8,synthesis and repair at 1 GHz close setup with +77.9 ps on sign-off parasitics; five dsp_data outputs lost their buffers
r14,1.1 RTL at 1 GHz (67486 cells),global route (stopped),88.0,0,-27.5,,not routed,12615.4,59.7,keeping every port net blocks hold padding at lane inputs; only output nets kept from r15
r15,1.1 RTL at 1 GHz (67486 cells),route,82.0,0,13.5,1632 edges over adjusted capacity; none over physical,0,12668.9,59.8,output nets kept and a port check; every port buffered; last repair adds no cell
r16,1.0 and 1.1 RTL,release rebuilds from the 1.1 release tree,,,,,0,,,DEF and GDS of 1.0 and 1.1 equal to their digests
s10,1.1 RTL at 1 GHz (67486 cells),sign-off 1 GHz (stopped),,,,,,,,port_buffers on r13 and the workload at 1.176 ns; the 1 GHz configuration reads design_1ghz.json
s11,1.1 RTL at 1 GHz (67486 cells),sign-off (make signoff; failed),,,,,,,,--record with --release refused; the 850 MHz record run beside s12 killed for memory; own checks passed
s12,1.1 RTL at 1 GHz (67486 cells),sign-off 1 GHz (record),87.2,0,13.5,none over physical,0,12670.9,60.2,record renewed; all checks pass but faults (builds read build/eco); mutant 22 survives at 1 GHz
s13,1.1 RTL at 1 GHz (67486 cells),sign-off 850 MHz (record),180.4,0,13.5,none over physical,0,12670.9,60.2,record renewed; all checks pass but faults (builds read build/eco)
d02,1.1 RTL at 1 GHz (67486 cells),DRC draws on r15,,,,,0,,,default draw and seed 5 clean; 213 of 696 windows (30.6%) with a verdict
v01,1.1 RTL at 1 GHz (67486 cells),coverage and mutants at 1 GHz,,,,,,,,extra bench rpl_rob_retire_tb kills mutant 22; 29 of 30 and 19 of 20
h03,1.1 RTL at 1 GHz (67486 cells),hand-off views on r15,80.6,0,15.0,,,,,eight stand-alone SDCs (two grades) read cleanly; flat timing passes; read-back within 10 ps at both grades
c01,1.1 RTL at 1 GHz (67486 cells),.ci/run on a clean clone of fd89c08,,,,,,,,12 passed and 0 failed with HOME unset in 42 minutes beside the release runs
s14,1.1 RTL at 1 GHz (67486 cells),sign-off 850 MHz (make signoff; release),180.4,0,13.5,none over physical,0,12670.9,60.2,SIGNOFF PASS (31) with --release from a clean checkout of 2336cf8; own checks pass
s15,1.1 RTL at 1 GHz (67486 cells),sign-off 1 GHz (make signoff; release),87.2,0,13.5,none over physical,0,12670.9,60.2,SIGNOFF PASS (31) with --release from a clean checkout of 2336cf8: release 2.0
v02,1.1 RTL at 1 GHz (67486 cells),coverage and mutants at both grades with the register crossing bench,,,,,,,,extra bench rpl_reg_crossing_tb meets the register port at all 10 tenths of the core_clk cycle at 1 GHz; 29 of 30 and 19 of 20
r18,1.0 1.1 and 2.0 RTL,release rebuilds (make releases),,,,,0,,,2.0 rebuilt from the tree of 8ea51c5 to DEF ff324e1d and GDS 2c0c48e9; 1.0 and 1.1 equal as r16
r17,1.1 RTL at 1 GHz (67486 cells),route with spares and kept input buffers,68.4,0,14.5,2903 edges over adjusted capacity; none over physical,0,12776.2,59.9,34 spare clusters (1126 spares) and 568 kept input buffers; last repair adds 5 cells; own checks pass
c02,1.1 RTL at 1 GHz (67486 cells),.ci/run on a clean clone of 32792a7,,,,,,,,12 passed and 0 failed with HOME unset in 13 minutes beside a whole sign-off run
s16,1.1 RTL at 1 GHz (67486 cells),sign-off 850 MHz (make signoff; release),198.9,0,14.5,none over physical,0,12781.4,60.4,SIGNOFF PASS (31) with --release from a clean checkout of de261d2; own checks pass: release 2.1
s17,1.1 RTL at 1 GHz (67486 cells),sign-off 1 GHz (make signoff; release),68.4,0,14.5,none over physical,0,12781.4,60.4,SIGNOFF PASS (31) with --release from a clean checkout of de261d2: release 2.1
s18,1.1 RTL at 1 GHz (67486 cells),record 1 GHz (six checks),68.4,0,14.5,,,12781.4,60.4,record renewed on r17 after the release runs
s19,1.1 RTL at 1 GHz (67486 cells),record 850 MHz (six checks),198.9,0,14.5,,,12781.4,60.4,record renewed on r17 after the release runs
r19,1.0 1.1 and 2.0 RTL,make releases in the 2.1 release checkout,,,,,0,,,1.0 1.1 and 2.0 equal to their digests
d03,1.1 RTL at 1 GHz (67486 cells),DRC draws on r17,,,,,0,,,default draw (s16 and s17) and seed 5 clean; 207 of 696 windows (29.7%) with a verdict
r20,1.0 1.1 2.0 and 2.1 RTL,make releases in a clean clone of 45f44b2 with the 2.1 target,,,,,,,,1.0 1.1 2.0 and 2.1 equal to their digests in 4375 s on 8 cores
c03,1.1 RTL at 1 GHz and the 2.2 RTL patch,.ci/run on a clean clone of 45f44b2 with the release 2.2 bench step,,,,,,,,13 passed and 1 failed (eco-function: 2.1 bench on the 2.2 ID until the bench patch lands) with HOME unset in 20 minutes
e02,2.2 RTL patch on the 2.1 layout (51 spares),make eco plans 1 to 5 on the development build,6.6,0,14.5,,0,12781.4,60.4,plan 5 (compare beside the queue; NAND2 for the C1 gate enable) meets 1 GHz; plans 1 3 4 at -92.8 -9.0 -7.5 ps
v03,2.2 RTL patch,bench coverage mutants of both 2.2 configurations and make model,,,,,,,,29 of 30 and 19 of 20 mutants at both grades; dispatched-before-release check fails on 2.1; model invariant fails on 2.1
s20,2.2 RTL patch on the 2.1 layout,record 850 MHz (signoff --record; after make signoff built 2.1 and the change),182.6,0,14.5,none over physical,0,12781.4,60.4,SIGNOFF PASS (30) in a clean checkout of 79f47e8; frozen base layers: 0 cells changed and 89 nets rerouted
s21,2.2 RTL patch on the 2.1 layout,record 1 GHz (signoff --record),6.6,0,14.5,none over physical,0,12781.4,60.4,SIGNOFF PASS (30) in the same checkout; 1 GHz setup 13.4 ps short of the 20 ps aim
h04,2.2 RTL patch on the 2.1 layout,hand-off views of 2.2 (make eco-handoff eco-handoff-check eco-handoff-readback),,,,,,,,8 of 8 constraint files read cleanly; read-back PASS at both grades against s20 and s21
s22,2.2 RTL patch on the 2.1 layout,sign-off 850 MHz (make signoff; release),182.6,0,14.5,none over physical,0,12781.4,60.4,SIGNOFF PASS (31) with --release in the clean checkout of s20 at 6c05875: release 2.2
c04,1.1 RTL at 1 GHz and the 2.2 patches,.ci/run on a clean clone of 943281d,,,,,,,,14 passed and 0 failed with HOME unset in 1131 s
e03,2.2 RTL patch on the 2.1 layout,paths of the change (make eco-paths) on 2.1 and 2.2 at both grades,6.6,0,14.5,,,,,compare +6.6 ps at 1 GHz and +182.6 ps at 850 MHz; commit start AND2 +51.7 ps at 1 GHz; hold only gains
s23,2.2 RTL patch on the 2.1 layout,sign-off 1 GHz (make signoff; release),6.6,0,14.5,none over physical,0,12781.4,60.4,SIGNOFF PASS (31) with --release in the clean checkout of s20 at 395abd8: release 2.2 (record in s22.rst)
s24,2.2 RTL patch on the 2.1 layout,sign-off of both grades (one make signoff; release),6.6,0,14.5,none over physical,0,12781.4,60.4,SIGNOFF PASS (31) at 850 MHz (setup +182.6 ps) and at 1 GHz in one clean make signoff of a99d5c9 with --release; own checks pass: release 2.2
d04,2.2 RTL patch on the 2.1 layout,DRC draws on the 2.2 layout (default draws of s24 and seeds 123 334 62 306 14 463),,,,,0,,,all clean; 350 of 696 windows (50.3%) and all 92 windows that the changed nets cross have a verdict
c05,1.1 RTL at 1 GHz and the 2.2 patches,.ci/run on a clean clone of a15d2b2,,,,,,,,14 passed and 0 failed with an empty HOME in 1177 s
e04,2.3 RTL patch on the 2.2 layout,metal-only change on the rebuilt 2.2 layout (make eco; own checks; slack and electrical at 1 GHz),6.6,0,14.5,,0,12781.4,60.4,12 spares and 7 pins; 38 nets routed again with 500 um more wire; plan and final netlist equivalent; own checks pass; the first mend (682642a) was replaced after v04
v04,2.3 RTL and bench patches,directed reset cases of the register port (resets run) at both grades,,,,,,,,cases 1 to 3 fail on 2.2 and on the first mend at two kinds of point; pass on 2.3 at seeds 1 to 8; bench coverage and mutants pass at both grades (survivors 7 and 108)
c06,1.1 RTL at 1 GHz and the 2.2 and 2.3 patches,.ci/run on a clean clone of fedf87d,,,,,,,,14 passed and 0 failed with an empty HOME in 1149 s beside the release run s25
d05,2.3 RTL patch on the 2.2 layout,DRC draws on the 2.3 layout (default draw of s25 and seeds 2301 2302 2303),,,,,0,,,all clean; 272 of 696 windows (39.1%) and 19 of the 40 windows that the 2.3 nets cross have a verdict
s25,2.3 RTL patch on the 2.2 layout,sign-off of both grades (one make signoff; release),6.6,0,14.5,none over physical,0,12781.4,60.4,SIGNOFF PASS (31) at 850 MHz (setup +182.6 ps) in one clean make signoff of fedf87d with --release; 1 GHz failed only the record check (pre-check latency 4 against 5); own checks pass
s26,2.3 RTL patch on the 2.2 layout,sign-off 1 GHz (release) after the record of the pre-check latency was renewed (9d1e7cb),6.6,0,14.5,none over physical,0,12781.4,60.4,SIGNOFF PASS (31) with --release in the clean clone of s25: release 2.3
c07,1.1 RTL at 1 GHz and the 2.2 and 2.3 patches,.ci/run on a clean clone of 510a6f2,,,,,,,,14 passed and 0 failed with an empty HOME in 1145 s beside the release make s27
s27,2.3 RTL patch on the 2.2 layout,sign-off of both grades (one make signoff; release) in a clean clone of 510a6f2,6.6,0,14.5,none over physical,0,12781.4,60.4,SIGNOFF PASS (30) at both grades with the lock check not applicable (no locked files beside the clone); 2.1 2.2 2.3 layouts equal to their digests; own checks pass
s28,2.3 RTL patch on the 2.2 layout,both configurations again (release) in the clone of s27 with the locked files beside it,6.6,0,14.5,none over physical,0,12781.4,60.4,SIGNOFF PASS (31) at 850 MHz and at 1 GHz with the lock check; figures equal to s25 and s26
