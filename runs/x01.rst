x01: parasitic extraction, router against sign-off
===================================================

The hand-off SPEF and timing models of r03's layout come from the router's own
extraction, and sign-off's timing (s01) from an OpenRCX run of its own on the same
final DEF. The two disagree by more than any corner would explain, so we compared
them net by net and layer by layer, and extracted the same DEF again with each
rules file in both tools to separate the rules from the extractor.

What was compared
-----------------

* The SS SPEF of s01 and the hand-off SPEF of SS, on the 95,222 nets that both
  hold. The other 27 nets of the DEF are register port inputs that drive nothing
  and two tie cell outputs without a load.
* The wiring of every net in ``build/pnr/final.def``: routed length on each metal
  and vias on each cut layer.
* Four re-extractions of that DEF with ``scripts/extraction/extract.tcl``, which
  sets the platform's via resistance and runs ``extract_parasitics`` with a chosen
  rules file. It runs unchanged in OpenROAD and in the router, single-threaded,
  in about two minutes and one minute and under 1 GB::

    P=build/platform/asap7_m7
    EXTRACT_LEFS="$P/lef/asap7_tech_1x_201209.lef $P/lef/asap7sc7p5t_28_L_1x_220121a.lef ..." \
    EXTRACT_DEF=build/pnr/final.def EXTRACT_VIA_RC=$P/setRC.tcl \
    EXTRACT_RULES=$P/rcx_patterns.rules EXTRACT_SPEF=build/extraction/open_trimmed.spef \
    openroad -no_init -threads 1 -exit scripts/extraction/extract.tcl

``scripts/extraction/compare_spef.py`` reads two SPEFs and the DEF and prints the
totals, a least-squares fit of capacitance and resistance per um of each metal and
per via over the 33,821 nets of 5 um or more, sums by the metal that holds 70% of
a net's length, and the six longest nets of each class (42 nets)::

  python3 scripts/extraction/compare_spef.py --names router,signoff \
    --def build/pnr/final.def \
    --lef build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef \
    build/handoff/rpl_engine_SS.spef build/signoff/full2/parasitics/SS.spef

It stops with exit code 1 on a missing or empty SPEF or DEF, a SPEF without nets
or units, and fewer than 100 nets in common. We saw it fail on each::

  compare_spef: SPEF build/extraction/no_such.spef does not exist
  compare_spef: SPEF build/extraction/empty.spef is empty
  compare_spef: build/extraction/header_only.spef holds no *D_NET
  compare_spef: DEF build/extraction/empty.spef is empty

Rules files
-----------

* The router reads ``build/platform/asap7_m7/rcx_patterns.rules`` in the hand-off
  views, the routed stage report and the flow's estimates. This is the trimmed
  copy with ``LayerCount 7`` and no table that names a level above 7. Against the
  kit's file it differs in the LayerCount line and in removed tables only, so
  every M6 and M7 value is the kit's.
* Sign-off reads the kit's own ``platforms/asap7/rcx_patterns.rules`` under
  ``$FLOW_HOME`` (``LayerCount 10``, tables up to level 10), as its parasitics
  script in ``build/signoff/full2/parasitics`` shows, together with the trimmed
  LEF. ``signoff/rpl_engine.toml`` names the trimmed LEF under ``[platform]`` and
  no rules under ``[[corner]]``.
* Both take the platform's via resistance of 17.2 ohm a cut on V1 to V3, 11.8 on
  V4 and V5 and 8.2 on V6. Both SPEFs hold resistors of exactly these values.

Our OpenROAD run with the kit's rules gave s01's SPEF byte for byte, apart from
the date line, so the other runs of the script compare directly with s01.

Results
-------

====================================  ================  ==========  ==========  ==========  ==========
Extraction                            Rules             Total, pF   Ground, pF  Coupling,   Against
                                                                                pF          OpenRCX,
                                                                                            trimmed
====================================  ================  ==========  ==========  ==========  ==========
sign-off s01 (OpenRCX)                kit, 10 levels    250.03      84.21       165.82      0.945
OpenRCX                               trimmed, 7        264.65      104.74      159.91      1
router, hand-off                      trimmed, 7        282.27      171.85      110.42      1.067
router                                kit, 10 levels    283.06      172.64      110.42      1.070
====================================  ================  ==========  ==========  ==========  ==========

The router reads 12.9% more capacitance than sign-off in total and 25% more on
the median net. The README's "about 24%" matches the median, since short nets are
mostly ground capacitance, where the two differ most. The hand-off SPEFs of SS and
FF are the same extraction, with some coupling entries in another order.

Sums over the nets of 5 um or more, by the metal that holds 70% of their length:

========  =======  ==========  ==========  ==========
Class     Nets     sign-off,   OpenRCX     router,
                   pF          trimmed,    pF
                               pF
========  =======  ==========  ==========  ==========
M2        864      1.27        1.30        1.49
M3        3,717    6.50        7.95        8.57
M4        3,812    9.76        10.19       10.97
M5        1,559    9.24        9.79        10.50
M6        724      8.71        8.79        9.02
M7        576      12.24       12.31       11.95
mixed     22,569   189.76      200.43      213.62
========  =======  ==========  ==========  ==========

Fitted capacitance per um, total and to ground (aF/um), and wire resistance:

=====  ==========  ===============  ===============  ===============  ==========
Metal  Length, mm  sign-off         OpenRCX,         router           R, ohm/um
                   C (ground)       trimmed          C (ground)       (all)
                                    C (ground)
=====  ==========  ===============  ===============  ===============  ==========
M2     170.5       196.0 (99.9)     190.1 (93.1)     217.1 (138.5)    29.7
M3     259.5       129.0 (36.4)     159.7 (64.6)     166.5 (95.7)     31.3
M4     256.2       192.0 (58.1)     195.9 (63.0)     203.3 (92.5)     18.0
M5     233.6       157.7 (51.8)     163.7 (61.8)     173.3 (78.3)     19.0
M6     236.4       134.3 (82.1)     134.4 (87.0)     138.2 (100.0)    11.9
M7     191.8       187.8 (55.9)     188.1 (54.2)     176.5 (54.1)     12.5
=====  ==========  ===============  ===============  ===============  ==========

The fit leaves an RMS residual of about 20% of the mean net capacitance, so it
gives each layer's average context and not a rule value. Wire resistance is the
same in all three to the digit, and the fitted via values agree within 0.7 ohm a
cut. The sum of all resistors differs by 1.6%.

Some of the 42 sample nets, capacitance in fF:

=====================  ======  ====================  ========  ========  ========
Net                    um      Metal, % of length    sign-off  OpenRCX   router
                                                               trimmed
=====================  ======  ====================  ========  ========  ========
net358                 89.2    M2 76, M4 21          12.89     12.97     14.88
_055898_               78.7    M3 77, M5 12          12.76     15.57     16.66
net6785                69.3    M3 71, M5 19, M7 6    11.88     14.36     15.16
net281                 65.3    M3 93                 6.83      7.31      7.90
lr6_data[17]           111.2   M4 88                 24.49     24.60     25.87
net7885                223.1   M5 89, M4 8           43.23     43.64     45.85
_014560_               292.2   M6 79, M4 9, M7 9     57.08     57.53     60.23
net7432                241.9   M7 78, M6 12, M5 9    47.10     47.31     46.70
clknet_0__014371_      329.7   M6 64, M7 34          73.70     73.60     75.63
=====================  ======  ====================  ========  ========  ========

Why sign-off reads less
-----------------------

OpenRCX indexes the tables of a wire with a metal both below and above it by the
rules file's level count plus one (11 here), but looks them up with the smaller of
that and the technology's count plus one (8 with the trimmed LEF). Where the metal
below is M2 or higher, the lookup lands on another table:

==========================  ==========================
Wire and neighbours         Table read
==========================  ==========================
M3 over M2, under M4        M3 over M1, under M8
M4 over M3, under M5        M4 over M2, under M5
M5 over M4, under M6        M5 over M2, under M7
M6 over M5, under M7        M6 over M2, under M7
==========================  ==========================

M2 (only M1 below) and M7 (nothing above) are not affected, and neither are wires
with a single neighbour plane. At minimum spacing the right M3 table gives 39.2
aF/um to ground and 81.3 aF/um coupling, and the one read gives 13.7 and 92.8. With
the trimmed rules, where both counts are 8, the same tool reads M3 24% higher, M4
and M5 2 to 4% higher, and M2, M6 and M7 within 3% of before, which is the pattern
above.

To see that sign-off reads tables of layers that the layout does not have, we
doubled every value in the tables that name levels 8 to 10 in a copy of the kit's
rules (kept in ``build/extraction``). OpenRCX with that copy read 10.9% more in
total and 36% more per um of M3, on a layout with no shape above M7.

The router
----------

The router draws on the tables of the rules file's top metal for every wire.
Doubling the level 8 to 10 tables of the kit's file raised its total by 83%, and
doubling the tables under M7 in the trimmed file raised it by 79%. With the
trimmed file, as the hand-off runs it, no table above M7 exists, and changing to
the kit's file moves its result by 0.3% only. On the same trimmed rules it reads
6.7% more than OpenRCX in total (M2 14% more, M7 6% less) and puts 61% of the
capacitance to ground against OpenRCX's 40%. That difference belongs to the two
extractors and not to the stack, and we have no field solver here to say which of
them is closer.

Conclusion
----------

* The router's extraction, as the hand-off runs it, is the one made on the
  seven-layer stack. It reads the trimmed rules, which hold no table above M7 and
  the kit's unchanged values for M6 and M7.
* Sign-off's extraction does not represent the stack. It reads the kit's nine-metal
  rules against the seven-layer LEF, and OpenRCX then takes tables of M8 and M9
  planes for M3 to M6 wires between two neighbours. It reads 5.5% less capacitance
  than the same extractor with the trimmed rules, and 18% less on nets that run
  mostly on M3.
* Of the 12.9% between the hand-off and sign-off, about 6 points come from
  sign-off's rules file and about 7 from the two extractors.
* Naming the trimmed rules as the rules of each corner in the sign-off
  configuration should give the SPEF of our OpenRCX run with the trimmed rules.
  That change belongs to the sign-off configuration and is not made here.

Not checked
-----------

* Timing on the OpenRCX SPEF with the trimmed rules. s01's setup slack of
  +102.5 ps and FF hold slack of +3.9 ps rest on the lower capacitance, and paths
  with long M3 wires will be slower.
* Accuracy against a field solver. The rules file does not state the dielectric
  that the kit assumed above M7, and the trim changes no value, as the requirements
  ask.
* The TT and FF corners separately. ASAP7 has one rules set, and s01's three SPEFs
  are identical.
* How the router combines its tables. We only measured its response to doubled
  tables.
