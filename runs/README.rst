Layout runs
===========

Every layout run of SAILOR-BPI is listed here, with the stage it reached and
its figures at that stage. The records beside this file tell what the runs
that decided something showed, and what followed from them.

Runs ``t1`` to ``t26`` are trials of the floorplan, each taken through
placement and a trial global route (``make report_3_place
REPORT_CONGESTION=1``) in a scratch variant, on one netlist so that they
compare. Runs ``p1`` to ``p6`` and ``r7`` to ``r17`` are the design's own
build, each ``make flow`` in a variant of its own (``FLOW_VARIANT``), and r17
is its result: the frozen RTL on the 59% outline, from an empty build folder
with the scripts of commit ``3f8897d``. ``b1`` was run from a checkout of the
earlier flow. The sign-off command's runs on these layouts are listed after
the layout runs; ``signoff.csv`` holds the figures of the last whole one, as
``signoff run --record`` wrote them.

.. list-table::
   :header-rows: 1

   * - record
     - runs
     - what it decided
   * - ``channels.rst``
     - r0, p1, t1 to t7
     - mouth blockages, exits at both ends, the banks' input logic apart, pin strips
   * - ``placer.rst``
     - t7, t11, t12, t19
     - the router's derating only at global routing; placement not routability-driven
   * - ``west_south.rst``
     - t13 to t26
     - macro 0 east, lanes flush east, egress and scan south-east, logic west of the south rows
   * - ``netlist_n2.rst``
     - p2 to p6
     - channel heights and die on the full netlist
   * - ``clock_tree.rst``
     - t19, p6, r7, r8
     - fences off before the tree; buffers 300 um apart
   * - ``route.rst``
     - r7 to r11
     - detailed routing, fill and GDS; repair margins
   * - ``b1_placement.rst``
     - b1
     - the complete RTL placed with the earlier flow
   * - ``signoff_r11.rst``
     - s1 on r11
     - the first full sign-off run: slack and electrical fail
   * - ``eco.rst``
     - r12, r14 to r18, r23, s2 to s6, s8
     - slew limit, port buffers, the ECO stage and its extraction; later clocks at the job paths' ends (r23)
   * - ``outline.rst``
     - r13, r15
     - the 59% outline, 3078 x 2052 um
   * - ``signoff_r17.rst``
     - s7 on r17
     - the full sign-off run of the design's result: SIGNOFF PASS
   * - ``extraction.rst``
     - r17, r23 (s22), d32 (s21)
     - the flow's final timing on sign-off's own extraction, equal to sign-off's on both revisions
   * - ``des.rst``
     - d1 to d32, s13, s15, s16, s19
     - the DES revision's layout: lane packing, the parser's block size, routed clean on d19; s13's misses taken to
       their causes, the slot write bus, the later clock and the electrical rounds on d28; later clocks register
       by register and a second routed repair on d29; the end-count patch, whose placement did not route (d30);
       the end count moved beside the parser on the routed layout (d31), its registers' clock leaves (d32)
   * - ``views.rst``
     - views of r17, r23, d19, d28, d29 and d32
     - the hand-off views, Liberty against the block's own timing
   * - ``mends.rst``
     - r24 to r26, d33 to d43, s24 to s26
     - the layouts of the RTL mended for release 1.2's port faults: the FIFO's second read port out of the crowded
       west column, the DES revision's Metal2 and Metal4 derating for the passage down to egress
   * - ``start_pop.rst``
     - r27, d45, d46, s29, s30
     - the base laid out again with the segment-start mend and signed off; the DES revision's new placement did not
       route, so d44's routed layout takes the mended netlist by a netlist ECO, and misses setup by 0.31 ns
   * - ``sizing.rst``
     - d47, trials a to i on d46, s31
     - gate sizing on sign-off's parasitics with room in the row (5_17_sizing): the DES revision from -0.310 to
       -0.190 ns; the end count loop left, which moving the end count on the routed layout did not close
   * - ``rechain.rst``
     - d48 to d52, trials a to i on d47, s32 to s34
     - the loop's chains laid again on the straight line at twice the width (5_18_rechain), the ready flags of
       lanes 2 and 3 clocked ahead of their leaf buffers (5_19_tap), sizing (5_20_sizing) and one later clock
       (5_21_delay): the DES revision from -0.190 to +0.008 ns; the later clock's delay cells of 5_5_skew split for
       clock slew at the typical corner (5_22_split); SIGNOFF PASS with the release bars on d50 (s33); a clean
       ``make release`` whose base passed (s34) and whose DES layout was stopped after its detailed route (d51), and
       a second clean DES rebuild that repeats it and stopped at the same place (d52)
   * - ``release.rst``
     - s12, s14, s17, s18, s20 to s23
     - the base's release runs: SIGNOFF PASS with nothing open; release 1.0, one ``make release`` from a clean
       checkout: the base passes, the DES revision fails on setup alone; releases 1.1 and 1.2, the same: both
       revisions give SIGNOFF PASS, the base with 54 ps of setup margin in 1.2

Pictures: ``r0_congestion.png`` (``channels.rst``) and ``r9_congestion.png``
map the router's crowded gcell edges before and after; ``r9_placement.png``
shows the placement of r9 by unit (``route.rst``), ``layout.png`` that
of r27, the base's result, which the top-level README shows, and
``des_layout.png`` that of d50, the DES revision's layout (``rechain.rst``),
drawn from its final DEF by ``python3 flow/placement_map.py 6_final.def
des_layout.png 5`` (5 um a pixel).

Figures
-------

Slack is at the slow corner, in ns, with hold at the fast corner once it is
repaired. At placement the clocks are ideal and hold is not repaired yet;
after the tree they are propagated, and the routed runs are timed on the
extracted parasitics. Setup WNS counts all paths, reset pins included
(``clock_tree.rst`` tells why those read worse in the flow than at
sign-off), and the figure in brackets counts only paths that start at a
register. The router's derating leaves a reserve of tracks in every
gcell: *short* counts the gcell edges that have no free track at all, which
stops global routing, and *over* the tracks by which the demand eats into the
reserve. Cell area is the placed standard cells without fill, and utilization
is as the plan defines it (halo 10 um), from the flow's report; the floorplan
check, which merges overlapping halos, reads about half a point less.

Netlists: ``N1`` is the synthesis of commit f3f5260 with the work tree's RTL
of that hour (sha256 3bc380c1ee1c); ``N2`` that of commit e2bcf17
(98f02c5c0336), which carries the parser, the context store, the scheduler
and egress as committed since. The RTL has not changed since 2544e2b,
whose synthesis gives the same netlist.

.. list-table::
   :header-rows: 1

   * - run
     - netlist, scripts
     - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - short / over
     - router DRC
     - cells (mm2), util.
   * - r0
     - earlier flow, f28360c
     - global route (failed)
     - \+0.110 at placement
     - 0.000
     - -0.57
     - 26,444 / 75,299
     - \-
     - 2.152, 59.3%
   * - p1
     - N1, f3f5260 flow
     - placement
     - -1.389
     - -37.7
     - -0.445
     - 27,465 / \-
     - \-
     - 2.137, 58.9%
   * - t1
     - N1, mouth blockages
     - placement
     - -2.223
     - -171.9
     - -0.516
     - 25,106 / \-
     - \-
     - 2.133, 58.8%
   * - t2
     - t1, east strip 120 um
     - placement
     - \+0.111
     - 0.000
     - -0.525
     - 14,552 / \-
     - \-
     - 2.141, 59.0%
   * - t3
     - t2, last gates split by bank
     - placement
     - -1.067
     - -49.5
     - -0.511
     - 18,990 / \-
     - \-
     - 2.150, 59.3%
   * - t4
     - t3, channel middles blocked
     - placement
     - -0.594
     - -49.1
     - -0.666
     - 9,860 / \-
     - \-
     - 2.147, 59.2%
   * - t5
     - t4, pin strips fenced
     - placement
     - -2.088
     - -700.9
     - -0.681
     - 2,894 / 105,403
     - \-
     - 2.133, 58.8%
   * - t6
     - t5 without east strip
     - placement
     - -0.182
     - -0.8
     - -0.692
     - 15,363 / \-
     - \-
     - 2.132, 58.8%
   * - t7
     - t5, whole input cones split
     - placement
     - -2.379
     - -326.6
     - -0.615
     - 61 / 88,524
     - \-
     - 2.140, 59.0%
   * - t8
     - t7, die 1980, south 120, corridor 200
     - placement
     - -0.885
     - -112.5
     - -0.702
     - 369 / 86,419
     - \-
     - 2.145, 55.5%
   * - t9
     - t7, lanes east at 70%
     - placement
     - -1.030
     - -66.0
     - -0.624
     - 5,565 / 90,441
     - \-
     - 2.129, 58.7%
   * - t10
     - t9, scheduler region
     - placement
     - -0.850
     - -83.3
     - -0.676
     - 1,118 / 102,967
     - \-
     - 2.143, 59.1%
   * - t11
     - t7, placer without derating
     - placement
     - -0.829
     - -74.0
     - -0.576
     - 1,482 / 79,265
     - \-
     - 2.138, 58.9%
   * - t12
     - t7, placement not routability-driven
     - placement
     - -2.735
     - -173.8
     - -0.668
     - 7,661 / 77,012
     - \-
     - 2.128, 58.7%
   * - t13
     - t11, die 1980, response fence, south corridor 830, channels 100
     - placement
     - -2.411
     - -298.4
     - -0.530
     - 8,814 / 78,956
     - \-
     - 2.137, 55.3%
   * - t14
     - t13, SRAM straps every 40 um
     - placement
     - -5.465
     - -1070.7
     - -0.535
     - 7,537 / 75,775
     - \-
     - 2.137, 55.3%
   * - t15
     - t14, macro 0 east, lanes flush east, channels 120, south 140
     - placement
     - -0.711
     - -16.7
     - -0.600
     - 539 / 28,676
     - \-
     - 2.124, 55.0%
   * - t16
     - t15, scheduler region
     - placement
     - \+0.115
     - 0.000
     - -0.689
     - 13 / 36,032
     - \-
     - 2.155, 55.8%
   * - t17
     - t15, die 2010, bank 1 channel 140, south 200
     - placement
     - -1.244
     - -37.4
     - -0.639
     - 0 / 27,184
     - \-
     - 2.133, 52.8%
   * - t18
     - t17, die 2040
     - placement
     - \+0.116
     - 0.000
     - -0.681
     - 0 / 35,985
     - \-
     - 2.144, 50.8%
   * - t19
     - t17, placement not routability-driven
     - clock tree
     - \+0.153 at placement; -3.003 (-2.833) after the tree
     - -3491.6
     - \+0.019 after the tree
     - 0 / 23,654
     - \-
     - 2.135, 52.8%
   * - t20
     - t19, egress in the band, bank 1 channel 160
     - placement
     - \+0.387
     - 0.000
     - -0.684
     - 0 / 29,367
     - \-
     - 2.126, 52.6%
   * - t21
     - t19, bank 1 channel 180, corridor 700, east strip 140
     - placement
     - -0.008
     - -0.008
     - -0.710
     - 0 / 30,316
     - \-
     - 2.120, 52.4%
   * - t22
     - t21, lanes 120 um from the east edge
     - placement
     - \+0.339
     - 0.000
     - -0.683
     - 1,488 / 45,353
     - \-
     - 2.125, 52.6%
   * - t23
     - t19, bank 1 channel 180
     - placement
     - -0.471
     - -8.5
     - -0.660
     - 3,110 / 68,899
     - \-
     - 2.149, 53.2%
   * - t24
     - t19, die 2100, bank 1 channel 160
     - placement
     - -0.819
     - -79.2
     - -0.691
     - 0 / 17,359
     - \-
     - 2.125, 46.4%
   * - t25
     - t24, die 2060
     - placement
     - -0.831
     - -4.3
     - -0.652
     - \- / 19,967
     - \-
     - 2.131, 49.1%
   * - t26
     - t19, cells padded by a site
     - placement
     - -0.804
     - -79.6
     - -0.697
     - 4 / 35,863
     - \-
     - 2.141, 53.0%
   * - p2
     - N2, floorplan.tcl as committed, channels 100/160/200, die 2010
     - placement
     - -2.567
     - -1099.7
     - -0.558
     - 16 / 36,966
     - \-
     - 2.292, 56.7%
   * - p3
     - p2, channels 140/180, die 2050
     - placement
     - -1.120
     - -179.7
     - -0.621
     - 5 / 33,226
     - \-
     - \-, 53.5%
   * - p4
     - p3, south channel 280, die 2100
     - placement
     - -1.253
     - -189.3
     - -0.675
     - 2 / 27,456
     - \-
     - 2.293, 50.0%
   * - p5
     - p4, south-east gap 400, response strip 400
     - placement
     - -2.537
     - -639.3
     - -0.605
     - 29 / 89,384
     - \-
     - \-, 50.3%
   * - p6
     - p4 again, then the tree with the fences standing
     - clock tree
     - -11.890 after repair
     - -21966
     - \+0.011
     - \-
     - \-
     - \-
   * - b1
     - N2 at 2544e2b, f28360c flow (``b1_placement.rst``)
     - placement
     - \+0.065
     - 0.000
     - -0.507
     - 26,501 / \-
     - \-
     - 2.348, 64.8%
   * - r7
     - p4, fences taken off before the tree
     - GDS
     - -1.745 (-1.120)
     - -3071.9
     - \+0.058
     - 0 / 21,923
     - 0
     - 2.407, 52.5%
   * - r8
     - r7, tree buffers 300 um apart; ``make flow`` from an empty build
     - GDS
     - -0.200 (-0.200)
     - -0.5
     - \+0.092
     - 0 / 23,013
     - 0
     - 2.390, 52.1%
   * - r9
     - r8 from global routing on, capacitance and slew repaired 20% under their limits there
     - GDS
     - \+0.060 (+0.060)
     - 0.000
     - \+0.074
     - 0 / 23,013
     - 0
     - 2.392, 52.2%
   * - r10
     - r9's margins from placement on; ``make flow`` from an empty build
     - GDS
     - -0.309 (-0.309)
     - -1.9
     - \+0.008
     - 2 / 11,050
     - 0
     - 2.360, 51.5%
   * - r11
     - the committed scripts, margins at global routing only; ``make flow`` from an empty build at 31a8d9c
     - GDS
     - \+0.060 (+0.060)
     - 0.000
     - \+0.074
     - 0 / 23,013
     - 0
     - 2.392, 52.2%
   * - r12
     - N2, reset pins with an early edge alone in the layout constraints
     - GDS
     - -0.091 (-0.091)
     - -0.196
     - \+0.048
     - 0 / \-
     - 0
     - 2.368, 51.7%
   * - r13
     - r12's scripts with slew limit and ECO, die 2010, lanes 80% (``outline.rst``)
     - global route (failed)
     - \-
     - \-
     - \-
     - 2 / \-
     - \-
     - \-
   * - r14
     - r12, data edges under 0.6 ns, port buffers kept, ECO with a 0.35 ns margin (``eco.rst``)
     - GDS
     - \+0.405
     - 0.000
     - \+0.053
     - 0 / \-
     - 0
     - 2.539, 55.4%
   * - r15
     - r14 on the 59% outline, 3078 x 2052 um, lanes 72%
     - GDS
     - \+0.382
     - 0.000
     - \+0.060
     - 0 / \-
     - 0
     - 2.546, 59.3%
   * - r16
     - r15, ECO on rules scaled to the sign-off slow corner; ``make flow`` from an empty build at 87365f1
     - GDS
     - \+0.261
     - 0.000
     - \+0.101
     - 0 / \-
     - 0
     - 2.536, 59.1%
   * - r17
     - r16, port buffers named without brackets; ``make flow`` from an empty build at 3f8897d
     - GDS
     - \+0.261
     - 0.000
     - \+0.101
     - 0 / \-
     - 0
     - 2.536, 59.1%
   * - r19
     - r17's netlist, tree with ``-max_skew 0.1`` and a repair margin of 0.1 ns (``clock_tree.rst``)
     - detailed route, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r20
     - r17's netlist, tree with ``-max_skew 0.1`` (``clock_tree.rst``)
     - ECO, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r21
     - r17's netlist, repair margin 0.1 ns and a round on sign-off's SPEF after the ECO (``eco.rst``)
     - GDS
     - -0.300 (sign-off's extraction)
     - -3.294
     - \+0.269 (slow corner)
     - 0 / \-
     - 0
     - \-
   * - r22
     - r17's netlist, tree without a buffer spacing (``clock_tree.rst``)
     - clock tree, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - base
     - r17's netlist and scripts at c9f7610, ``make flow`` from r17's synthesis; the same final database as r17
     - GDS
     - \+0.0015 (sign-off's extraction)
     - 0.000
     - \+0.092
     - 0 / \-
     - 0
     - 2.536, 58.4%
   * - r23
     - ``base`` with the useful skew stage after the ECO (5_5_uskew, ``eco.rst``), at ebb53a6; rebuilt by release
       1.2 to the same final DEF
     - final, sign-off (s22)
     - \+0.054 (sign-off's extraction)
     - 0.000
     - \+0.102
     - 0 / \-
     - 0
     - 2.538, 58.44% by the floorplan check
   * - r24
     - the mended RTL at e4eb627, in a scratch checkout (``mends.rst``)
     - detailed route, stopped for an RTL change
     - \+0.06 at global route
     - 0.000
     - \-
     - 0 / \-
     - \-
     - \-
   * - r25
     - ``base`` at afed9a1 (``mends.rst``)
     - detailed route, stopped for an RTL change (132 violations after eight rounds)
     - \-
     - \-
     - \-
     - 0 / \-
     - 132
     - \-
   * - r26
     - ``base`` at 054c7c4, the FIFO showing a cut burst's first beat at its head (``mends.rst``)
     - final, sign-off (s24, s26)
     - \+0.051 (sign-off's extraction)
     - 0.000
     - \+0.097
     - 0 / \-
     - 0
     - 2.573, 59.25% by the floorplan check
   * - r27
     - ``base`` at e115720, the parser's segment start waiting for ``head_valid`` (``start_pop.rst``)
     - final, sign-off (s29)
     - \+0.052 (sign-off's extraction)
     - 0.000
     - \+0.099
     - 0 / \-
     - 0
     - 2.581, 59.44% by the floorplan check
   * - d1
     - first DES RTL, lanes at 72% (``des.rst``)
     - detailed route, stopped at 0 violations
     - -0.783 at global route
     - \-
     - \-
     - 1 / \-
     - 0
     - \-, 61.96% placed
   * - d2
     - DES RTL with the key table mended, lanes at 72%
     - global route (failed)
     - \-
     - \-
     - \-
     - 20 tracks
     - \-
     - \-
   * - d3
     - as d2, lanes at 78%
     - global route (failed)
     - \-
     - \-
     - \-
     - 134 tracks
     - \-
     - \-
   * - d4
     - as d2, lanes at 75%
     - detailed route, stopped
     - -0.580 at global route
     - -51.8
     - \+0.100
     - 1 / \-
     - \-
     - \-
   * - d5 to d10
     - DES RTL with the parser mended; lanes at 72% to 75%, Metal3 derated 0.40 to 0.50 (``des.rst``)
     - global route (failed)
     - \-
     - \-
     - \-
     - 2 to 195 tracks, or 3 to 14 edges
     - \-
     - \-
   * - d11
     - as d5, lanes at 75%, Metal3 0.40, 80 um east of the lanes; 7 threads
     - global route, stopped
     - -0.449 at global route
     - -132.0
     - \+0.100
     - 0 / \-
     - \-
     - \-
   * - d12
     - as d11 at 8 threads, the DES revision's own settings (``eco/des/config.mk``)
     - ECO, stopped (detailed routing left 470 violations, the ECO 241 at best)
     - -0.449 at global route
     - -132.0
     - \+0.100
     - 0 / \-
     - 470
     - \-, 63.4% at global route
   * - d13
     - as d12, parser with its block size as a register
     - global route (failed)
     - \-
     - \-
     - \-
     - 187 tracks
     - \-
     - \-
   * - d14
     - as d12, lanes at 80%
     - global route (failed)
     - \-
     - \-
     - \-
     - 215 tracks in bank 1's channel
     - \-
     - \-
   * - d15
     - as d12, west mouths open to cells at 40%
     - global route (failed)
     - \-
     - \-
     - \-
     - 231 tracks in bank 1's channel
     - \-
     - \-
   * - d16
     - d14 and d15 together
     - global route (failed)
     - \-
     - \-
     - \-
     - 197 tracks in bank 1's channel
     - \-
     - \-
   * - d17
     - d12's global routes, the router's off-track option
     - detailed route, stopped
     - \-
     - \-
     - \-
     - \-
     - 633 at pass 122, as d12
     - \-
   * - d18
     - as d12, response multiplexer west of bank 1's upper row
     - global route
     - -0.118
     - -0.3
     - \+0.102
     - 0 / 8,969
     - \-
     - \-
   * - d19
     - parser with its block size as a register, lanes at 80% (``eco/des/config.mk``)
     - final, sign-off (s13)
     - -0.209 after routing (\+0.129 at global route)
     - -7.2
     - \+0.086
     - 1 edge / 10,048
     - 0
     - 63.1% at global route
   * - d20
     - as d19, cells at the corner held to 40%
     - global route (failed)
     - \-
     - \-
     - \-
     - 166 tracks in bank 1's channel
     - \-
     - \-
   * - d21
     - as d19, placement not timing-driven
     - placement (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,487 sites short
   * - d22
     - as d19, lanes at 85%
     - global route (failed)
     - \-
     - \-
     - \-
     - 265 tracks between lanes 3 and 4
     - \-
     - \-
   * - d23
     - as d19, the reset bypass as the kit's mux cell
     - global route (failed)
     - \-
     - \-
     - \-
     - 183 tracks in bank 1's channel
     - \-
     - \-
   * - d24
     - d23 and the slot write register loaded whenever free (``eco/des`` 04, 05)
     - final, flow's timing
     - -1.099
     - -105.7
     - \+0.045
     - 0 / 10,487
     - 0 (29 minutes)
     - \-
   * - d25
     - d24, the slot write register in a region west of the lanes
     - global route (failed)
     - \-
     - \-
     - \-
     - 281 tracks in the south channel
     - \-
     - \-
   * - d26
     - d25, and an input register of the quarantine at the south channel's east exit
     - global route (failed)
     - \-
     - \-
     - \-
     - 26 tracks in the south channel
     - \-
     - \-
   * - d27
     - d26 with that register at the foot of the band
     - global route (failed)
     - \-
     - \-
     - \-
     - 210 tracks in the middle band
     - \-
     - \-
   * - d28
     - d24's sources and settings, then 5_5_skew and two rounds of 5_*_electrical (``des.rst``)
     - final, sign-off (s15)
     - -0.515
     - -46.3
     - \+0.110
     - 0 / 10,487
     - 0
     - \-
   * - d29a
     - d28, then 5_8_skew, 5_9_eco with 50 ps margin, 5_10_electrical (``des.rst``)
     - final timing
     - -0.119
     - -0.21
     - \+0.096
     - 0 / 10,487
     - 0
     - \-
   * - d29b
     - as d29a, 5_9_eco with 200 ps margin
     - final timing
     - -0.141
     - -0.24
     - \+0.095
     - 0 / 10,487
     - 0
     - \-
   * - d29
     - d29b, then 5_11_skew and 5_12_electrical, the DES revision's layout at f8649b5
     - final, sign-off (s16)
     - -0.141
     - -0.18
     - \+0.103
     - 0 / 10,487
     - 0
     - 2.729, 62.85% by the floorplan check
   * - d30
     - d29's settings with a seventh patch, the end-count hold on a registered copy of the write-back count
       (``des.rst``), at feadb8f, in a clean checkout
     - global routing, failed
     - -0.475 (at global routing, repair in progress)
     - -18.8
     - \-
     - 8 / 50,932
     - \-
     - \-
   * - d31
     - d29, then 5_13_relocate (the end count beside the parser) and 5_14_electrical (``des.rst``), at 79c2939
     - final, sign-off (s19)
     - \+0.051
     - 0
     - \+0.103
     - 0 / 10,487
     - 0
     - 2.728, 62.83% by the floorplan check
   * - d32
     - as d31, each moved register on a clock leaf of its own near it, at 8bf6baf (``des.rst``); rebuilt by
       release 1.1 at 13f6f6c
     - final, sign-off (s21)
     - \+0.022
     - 0
     - \+0.103
     - 0 / 10,487
     - 0
     - 2.728, 62.84% by the floorplan check
   * - d33
     - the mended RTL at e4eb627 (``mends.rst``)
     - detailed route, stopped for an RTL change
     - \-
     - \-
     - \-
     - 0 / \-
     - \-
     - \-
   * - d34
     - at afed9a1
     - global route (failed)
     - \-
     - \-
     - \-
     - 33 / \-
     - \-
     - \-
   * - d35
     - d34 with 60 router rounds
     - global route (failed)
     - \-
     - \-
     - \-
     - 33 / \-
     - \-
     - \-
   * - d36
     - d34 with Metal2 derated 0.60
     - global route (failed)
     - \-
     - \-
     - \-
     - 28 / \-
     - \-
     - \-
   * - d37, d38
     - d36 with the lanes' east gap at 100 and 120 um
     - global route (failed)
     - \-
     - \-
     - \-
     - 25 and 46 / \-
     - \-
     - \-
   * - d39
     - at 054c7c4, Metal2 0.65
     - global route (failed)
     - \-
     - \-
     - \-
     - 1 / \-
     - \-
     - \-
   * - d40
     - at 054c7c4, Metal2 0.60
     - global route, failed after repair (GRT-0232)
     - \-
     - \-
     - \-
     - 0, then 4 / \-
     - \-
     - \-
   * - d41
     - at 054c7c4, Metal2 0.55
     - global route (failed)
     - \-
     - \-
     - \-
     - 1 / \-
     - \-
     - \-
   * - d42
     - at 054c7c4, Metal2 0.60 and Metal4 0.10
     - global route, stopped
     - \-
     - \-
     - \-
     - 0 / \-
     - \-
     - \-
   * - d43
     - Metal2 0.60 and Metal4 0.10, the settings of ``eco/des/config.mk`` (``mends.rst``)
     - detailed route, 13 violations left, which the ECO's reroute closed; taken on as d44
     - \-
     - \-
     - \-
     - 0 / \-
     - 13
     - \-, 63.38% at global route by the floorplan check
   * - d44
     - d43's route with the reset synchronizers beside their bypass muxes, at 3bd7d22 (``mends.rst``)
     - final
     - -0.2445 (sign-off's extraction)
     - -1.05
     - \+0.0995
     - 0 / \-
     - 0
     - \-
   * - d45
     - at e115720, the whole flow from synthesis (``start_pop.rst``)
     - global route (failed)
     - \-
     - \-
     - \-
     - 10 / \-
     - \-
     - \-
   * - d46
     - d44's route with the mended netlist by a netlist ECO, at bf789e3 (``start_pop.rst``)
     - final
     - -0.3101 (sign-off's extraction)
     - -3.47
     - \+0.0995
     - 0 / \-
     - 0
     - 2.769, 63.77% by the floorplan check
   * - d47
     - d46 with 5_17_sizing (``sizing.rst``)
     - final
     - -0.1899 (sign-off's extraction)
     - -1.56
     - \+0.0995
     - 0 / \-
     - 0
     - 2.770, 63.78% by the floorplan check
   * - d48
     - d47 with 5_18_rechain, 5_19_tap and 5_20_sizing, at 3479040 (``rechain.rst``)
     - final
     - -0.0179 (sign-off's extraction)
     - -0.018
     - \+0.0995
     - 0 / \-
     - 0
     - \-
   * - d49
     - d48 with 5_21_delay, at 3479040 (``rechain.rst``)
     - final
     - \+0.0083 (sign-off's extraction)
     - 0
     - \+0.0995
     - 0 / \-
     - 0
     - 2.770, 63.79% by the floorplan check
   * - d50
     - d49 with 5_22_split, at b3be617 (``rechain.rst``)
     - final
     - \+0.0083 (sign-off's extraction)
     - 0
     - \+0.0995
     - 0 / \-
     - 0
     - 2.770, 63.79% by the floorplan check
   * - d51
     - d50's whole flow from a clean checkout of b6c1603, by ``make release`` (``rechain.rst``)
     - 5_7_electrical; stopped in 5_8_skew
     - \-
     - \-
     - \-
     - 0 / \-
     - 13 after detailed routing, as d43
     - \-
   * - d52
     - d50's whole flow from a clean checkout of f3ceb58, by ``make flow REVISION=des`` (``rechain.rst``)
     - 5_5_skew; stopped in 5_6_electrical
     - \-
     - \-
     - \-
     - 0 / \-
     - 13 after detailed routing, as d51, whose route database it repeats
     - \-

Sign-off runs
-------------

Each is the sign-off command on one layout, with its own output folder. Slack
is sign-off's own, after its extraction, at the slow corner for setup and the
fast one for hold.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - checks
     - setup (ns)
     - hold (ns)
     - verdict and misses
   * - s1
     - r11
     - all
     - -0.514
     - \+0.060
     - FAIL: slack, electrical (4 capacitance pins, one port without buffer), record; mutants 25 of 30 (``signoff_r11.rst``)
   * - s2
     - r14, ECO margin 0.2 ns
     - slack, electrical, clocks
     - -0.006
     - \-
     - slack: one endpoint
   * - s3
     - r14, ECO margin 0.35 ns
     - slack, electrical, clocks
     - \+0.088
     - \+0.061
     - all three pass
   * - s4
     - r15
     - slack, electrical, clocks
     - -0.180
     - \-
     - slack: four endpoints
   * - s5
     - r16
     - slack, electrical, clocks
     - \+0.0015
     - \+0.092
     - all three pass
   * - s6
     - r16
     - all, stopped by hand before mutants ended
     - \+0.0015
     - \+0.092
     - parasitics: 42 port nets; power and IR could not read the SPEF (``eco.rst``, r17)
   * - s7
     - r17
     - all
     - \+0.0015
     - \+0.092
     - SIGNOFF PASS (``signoff_r17.rst``)
   * - s8
     - r18, ECO margin 0.05 ns
     - slack, electrical, clocks, parasitics
     - -0.027
     - \-
     - slack: one endpoint (``eco.rst``)
   * - s9
     - r17, at fb18323
     - all, stopped after 17 checks
     - \+0.0015
     - \+0.092
     - the machine ran out of memory beside a CI run, and the command was stopped
   * - s10
     - r17, at fb18323
     - all
     - \+0.0015
     - \+0.092
     - SIGNOFF PASS; mutants 26 of 30 and 18 of 20 (``signoff_r17.rst``)
   * - s11
     - base (r17's final database), at c9f7610, with the locked die-area goal
     - all
     - \+0.0015
     - \+0.092
     - SIGNOFF PASS, 29 checks; die area 6,316,056 um2 against its goal; mutants 26 of 30 and 18 of 20, the same
       survivors as s10; 37 minutes at ``-j 6`` beside layout runs
   * - s12
     - base, the sources of 443be59 (unchanged since c9f7610), with ``--release``
     - all, release bars
     - \+0.0015
     - \+0.092
     - SIGNOFF PASS, 30 checks, nothing open (``release.rst``); 43 minutes at ``-j 6`` beside layout runs
   * - s13
     - d19, the DES revision's layout
     - all
     - -0.209
     - \+0.086
     - FAIL: crossings (the parser's reset bypass), electrical (10 pins), record (no DES row yet); slack open;
       27 checks pass, frozen, routing, DRC, LVS and IR among them (``des.rst``)
   * - s14
     - base, rebuilt from its floorplan at c3f8b95 to r17's DEFs, with ``--release``
     - all, release bars
     - \+0.0015
     - \+0.092
     - SIGNOFF PASS, 30 checks, nothing open, figures equal to s12's (``release.rst``); 37 minutes at ``-j 6``
   * - s15
     - d28, the DES revision's layout, at 53b7ef0, with ``--record``
     - all
     - -0.515
     - \+0.110
     - 27 checks pass, crossings among them once its stale pending row is gone; slack (343 endpoints) and
       electrical (1 slew pin) open (``des.rst``); 51 minutes at ``-j 6``, alone
   * - s16
     - d29, the DES revision's layout, at f8649b5, with ``--record``
     - all
     - -0.141
     - \+0.103
     - 28 checks pass, electrical among them once s15's pending row is gone (``--only electrical``: PASS); slack
       open on 2 endpoints (``des.rst``); 42 minutes at ``-j 6``, alone
   * - s17
     - base, rebuilt from a clean checkout of 6bd7628 by ``make release`` (release 1.0), DEFs equal to s14's
     - all, release bars
     - \+0.0015
     - \+0.092
     - SIGNOFF PASS, 30 checks, nothing open, figures equal to the record (``release.rst``); 48 minutes at
       ``-j 6`` beside the DES layout
   * - s18
     - d29, rebuilt in the same run, DEFs equal to d29's
     - all, release bars
     - -0.141
     - \+0.103
     - FAIL on slack alone (2 endpoints, listed in ``signoff/pending``), 30 checks pass, figures equal to the record
       (``release.rst``); 42 minutes at ``-j 6``, alone
   * - s19
     - d31, at 79c2939 with the DES setup row out of ``signoff/pending`` (committed after it), with ``--record``
     - all
     - \+0.0506
     - \+0.103
     - FAIL on clocks alone: 150.78 ps of clock slew at typical on the four moved registers (limit 150); 29 checks
       pass, slack, electrical, frozen, routing, DRC, LVS and IR among them (``des.rst``); 41 minutes at ``-j 6``,
       alone, after 9 minutes of the project's checks and views
   * - s20
     - base, rebuilt from a clean checkout of 13f6f6c by ``make release`` (release 1.1)
     - all, release bars
     - \+0.0015
     - \+0.092
     - SIGNOFF PASS, 30 checks, nothing open, figures equal to s17's (``release.rst``); 32 minutes at ``-j 6``
       beside the DES layout
   * - s21
     - d32, rebuilt in the same run
     - all, release bars
     - \+0.022
     - \+0.103
     - SIGNOFF PASS, 31 checks, no check open, frozen outline, pins and pin order against the base's final layout
       among them; figures within the record's bounds (``release.rst``); 37 minutes at ``-j 6``, alone
   * - s22
     - r23, the base with the useful skew stage, rebuilt from a clean checkout of ebb53a6 by ``make release``
       (release 1.2)
     - all, release bars
     - \+0.054
     - \+0.102
     - SIGNOFF PASS, 30 checks, nothing open, figures within the record's bounds (``release.rst``); 29 minutes at
       ``-j 6`` beside the DES layout
   * - s23
     - d32, rebuilt in the same run, final DEF equal to release 1.1's
     - all, release bars
     - \+0.022
     - \+0.103
     - SIGNOFF PASS, 31 checks, no check open, figures equal to s21's (``release.rst``); 32 minutes at ``-j 6``,
       alone
   * - s24
     - r26
     - all, release bars
     - \+0.051
     - \+0.097
     - FAIL: crossings (the clear of the write pointer's synchronizer took five FIFO registers and the parser's byte
       offset that its gated_by list did not name), record (7,538 excepted endpoints against 7,466 recorded, 2.1%)
       (``mends.rst``); 47 minutes at ``-j 6``, beside the DES layout
   * - s25
     - r26
     - crossings
     - \-
     - \-
     - PASS, 7 of 7, with those registers listed
   * - s26
     - r26
     - all, with ``--record``
     - \+0.051
     - \+0.097
     - SIGNOFF PASS, 29 checks passed and record not applicable (``--record``); figures written to ``signoff.csv``;
       52 minutes at ``-j 6``, beside the DES layout (``mends.rst``)
   * - s27
     - r26
     - all, release bars
     - \+0.051
     - \+0.097
     - SIGNOFF PASS, 30 checks, nothing open, figures equal to s26's (``mends.rst``)
   * - s28
     - the sources at 0b7ddbf
     - design, bench, coverage, mutants
     - \-
     - \-
     - PASS; the command's mutant 98 caught, control 18 of 20, all 26 of 30 (``mends.rst``)
   * - s29
     - r27
     - all, release bars
     - \+0.052
     - \+0.099
     - SIGNOFF PASS, 30 checks, nothing open, figures within the record's bounds (``start_pop.rst``); about 46
       minutes at ``-j 6``, alone
   * - s30
     - d46
     - slack, electrical
     - -0.310
     - \+0.100
     - FAIL: setup at the slow corner in ``func``, 36 of 30,690 endpoints, TNS -3.466 ns; electrical 19 of 19
       (``start_pop.rst``)
   * - s31
     - d47
     - slack, electrical
     - -0.190
     - \+0.100
     - OPEN: setup at the slow corner in ``func``, 21 of 30,690 endpoints, TNS -1.555 ns, listed in
       ``signoff/pending``; electrical 19 of 19 (``sizing.rst``)
   * - s32
     - d49
     - all, with ``--record``
     - \+0.008
     - \+0.100
     - FAIL on clocks alone: slew at the typical corner, 55 of 14,757 clock pins over 150 ps (167.06 ps), behind
       nine delay cells of 5_5_skew; 29 checks passed, record not applicable; figures written to ``signoff.csv``;
       56 minutes at ``-j 6`` (``rechain.rst``)
   * - s33
     - d50
     - all, release bars
     - \-
     - \-
     - SIGNOFF PASS, 31 checks, nothing open, clocks 16 of 16, record 20 of 20 (figures within s32's bounds);
       about 49 minutes at ``-j 6``, alone; its report was lost with the build folder, so its slack is not quoted
       (``rechain.rst``)
   * - s34
     - r27, rebuilt by ``make release`` from a clean checkout of b6c1603
     - all, release bars
     - \+0.052
     - \+0.099
     - SIGNOFF PASS, 30 checks, nothing open, figures equal to s29's (``rechain.rst``); 85 minutes at ``-j 6``,
       beside the DES layout's detailed route
