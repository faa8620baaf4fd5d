Runs
====

One row per run that decided something. Slack figures are at the slow corner
(setup) and the fast corner (hold), in ns. The record of each run is beside
this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - R01
     - ``75e3950``
     - both
     - synthesis
     - +1.20 (slice), -0.72 (top)
     - 0, -33.4
     - n/a
     - n/a
     - n/a
     - 149,282 um2 slice cells, 657,471 um2 top cells
   * - R02
     - tree before ``75e3950``
     - link_slice
     - placement, global route
     - +0.886
     - 0
     - -0.263
     - 14
     - not run
     - 194,542 um2 cells, 55.2%
   * - R02
     - tree before ``75e3950``
     - piautos_roc
     - placement, global route
     - +0.42 placed, -0.18 routed
     - 0
     - +0.046
     - 2,536
     - not run
     - 846,421 um2 cells, 42.7%
   * - R03
     - tree before ``75e3950``
     - piautos_roc
     - global route, three strip heights
     - n/a
     - n/a
     - n/a
     - 97,365 / 105,364 / 2,536
     - not run
     - strip 329 / 348 / 484 um
   * - R04
     - ``098f70d``
     - link_slice
     - routed, hold ECO, GDS, whole sign-off (FAIL: gatesim, record)
     - +0.771
     - 0
     - +0.145
     - 0
     - 0
     - 219,403 um2 cells, 62.3%
   * - R05
     - ``37c80ff``
     - link_slice
     - rebuilt to final views
     - +0.769
     - 0
     - +0.125
     - 0
     - not run
     - 219,067 um2 cells, 62.2%
   * - R06
     - ``b2328d8``
     - link_slice
     - wire estimate calibration, separate build (not adopted)
     - +0.748
     - 0
     - n/a
     - n/a
     - not run
     - net delay: 7.1% mean, 22 nets beyond 25%
   * - R07
     - ``79aab6e``
     - link_slice
     - whole sign-off, SIGNOFF PASS
     - +0.811
     - 0
     - +0.133
     - 0
     - 0
     - 219,070 um2 cells
   * - R08
     - ``143b38e``
     - piautos_roc
     - routed, GDS, whole sign-off (OPEN slack, FAIL lvs)
     - +0.375
     - 0
     - -0.004 (shift)
     - 1,940 (global route)
     - 0 router
     - 930,626 um2 cells, 46.7%
   * - R09
     - ``8c62b1d``
     - both
     - rebuilt with the fitted estimate, top margin 0.35 ns, top ECO, GDS
     - +0.774 (slice), +0.355 routed and +0.176 after ECO (top)
     - 0
     - +0.125 (slice), +0.062 (top)
     - 0 router
     - 0 router
     - 217,396 / 917,687 um2 cells, 61.7% / 46.0%
   * - R10
     - ``d1e60f5``
     - both
     - whole sign-off, SIGNOFF PASS at both levels
     - +0.801 (slice), +0.211 (top)
     - 0
     - +0.141 (slice), +0.104 (top)
     - 0 router
     - 0
     - 217,396 / 917,690 um2 cells
   * - R11
     - ``8eb90d9``
     - piautos_roc
     - wire estimate fitted on the top, separate build (not adopted)
     - +0.122 / +0.172 routed, +0.029 / +0.013 after ECO
     - 0
     - +0.064 / +0.086
     - 0 router
     - not run
     - net delay: 9.5% / 10.6% mean, 49 / 78 nets beyond 25%
   * - R12
     - ``1d4e94f``
     - both
     - clean rebuild, whole sign-off, SIGNOFF PASS at both levels; top DRC with extra rules passes
     - +0.801 (slice), +0.211 (top)
     - 0
     - +0.141 (slice), +0.104 (top)
     - 0 router
     - 0
     - 217,396 / 917,690 um2 cells
   * - R13
     - ``4896c25``
     - link_slice
     - routed, GDS, whole sign-off of the slice (all pass but the record, since updated); Metal5 kept off the SRAMs, eight attempts at the net-delay figure
     - +0.743 routed, +0.775 sign-off
     - 0
     - +0.115 flow, +0.130 sign-off
     - 0 router
     - 0 router
     - 218,350 um2 cells, 62.0%; net delay 7.1% mean, 11 nets beyond 25%
   * - R14
     - ``6c2daa7``
     - piautos_roc
     - routed, ECO; 18 layouts of the top judged at global route or routed, margins closed, density 0.45, the top's own wire values
     - +0.148 routed, +0.147 ECO
     - 0
     - +0.079 ECO
     - 1,067 entering detailed routing, 0 router
     - 0 router
     - 935,673 um2 cells, 47.0%; net delay 9.9% mean, 63 nets beyond 25%
   * - R15
     - ``bdf4f8d``
     - both
     - mutants drawn twice, 5 of 7 survivors proved equal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R16
     - ``6c2daa7``
     - both
     - clean rebuild, whole sign-off with the record written, SIGNOFF PASS at both levels; net-delay figure missed at both
     - +0.775 (slice), +0.145 (top)
     - 0
     - +0.130 (slice), +0.076 (top)
     - 0 router
     - 0
     - 218,350 / 935,673 um2 cells
   * - R17
     - ``c9b636a``, hand-off at ``a8e4b73``
     - both
     - release 1.0: clean rebuild, whole sign-off against the record, hand-off views, release runs; SIGNOFF PASS at both levels, net-delay figure missed at both
     - as R16
     - 0
     - as R16
     - 0 router
     - 0
     - as R16
   * - R18
     - ``a266398``
     - piautos_roc
     - slice views against flat timing; flat check and ECO read the port reference behind the wires, top rebuilt from its shift hold stage; slack and electrical only
     - +0.132
     - 0
     - +0.065
     - 0 router
     - not run
     - 940,293 um2 cells
   * - R19
     - RTL of ``c9b636a``, checks at the R19 commits
     - both
     - last two surviving mutants proved equal by miters in the formal tools; slice input rule checked in every testbench run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R20
     - ``359f567``
     - both
     - spare cells in both levels; place stage to GDS, sign-off groups slack, electrical, logic, clocks, layout with LVS, early; top LVS waits for a whole slice run on the new GDS; WNS flow figure missed at the top by 3 ps
     - +0.813 (slice), +0.490 (top)
     - 0
     - +0.148 (slice), +0.099 (top)
     - 0 router
     - 0 (slice); top not run
     - 222,601 / 961,320 um2 cells, of which spares 5,142 / 19,381 um2
   * - R21
     - ``8541892``
     - both
     - offline, on the release layouts: wire estimates from the layers' own values (placement by direction, global routes), none adopted; one top route stage with TopMetal2 open to global routing (+0.177 routed, 252 overflow)
     - as R16
     - 0
     - as R16
     - as R16
     - n/a
     - net delay offline: slice 6.2% mean, 6 nets beyond 25% on global routes; top no better than the release values
   * - R22
     - ``2a61a56`` (adopted layout)
     - both
     - routed with ECO, 13 layouts of the top and 4 of the slice judged on the flow figures; fences and reset tree at the top, the layers' wire values in the slice and spares adopted; slack and electrical only
     - +0.680 (slice), +0.141 (top)
     - 0
     - +0.143 (slice), +0.055 (top)
     - 1,992 tracks entering detailed routing (top), 0 router
     - not run
     - net delay: slice 7.6% mean, 7 nets beyond 25%; top 9.5%, 44
   * - R23
     - ``752b028``, extra-rules DRC on ``2a61a56`` (same layout)
     - both
     - first release run of 1.1: clean rebuild, whole sign-off with the record written, own checks, hand-off views, release runs, SIGNOFF PASS at both levels; the top's DRC with the extra rules, read flat, failed at the abutting SRAM pairs
     - +0.680 (slice), +0.522 (top)
     - 0
     - +0.143 (slice), +0.065 (top)
     - 0 router
     - 8,272 M2.b and 32 NW.b (extra rules, flat)
     - 223,193 / 960,785 um2 cells, of which spares 5,142 / 19,579 um2
   * - R24
     - ``284ecbd``
     - both
     - release 1.1, first landing: SRAM pairs 2.52 um apart; clean rebuild, whole sign-off with the record written, own checks, hand-off views, release runs; SIGNOFF PASS at both levels; net-delay figure missed at both, WNS figure at the top
     - +0.632 (slice), +0.323 (top)
     - 0
     - +0.151 (slice), +0.064 (top)
     - 1,897 tracks entering detailed routing (top), 0 router
     - 0 (extra rules, flat)
     - 224,013 / 968,677 um2 cells, of which spares 5,142 / 19,579 um2
   * - R25
     - working trees on ``96b6b87``, adopted as ``8d71dcf`` to ``2beb8cc``
     - both
     - five layouts to the ECO with flat timing and flow figures: slice inputs buffered at their pins (adopted, views agree with flat timing), a spare row at the strip's foot, a tighter slew limit (not adopted), the top's repairs at a higher area price (adopted)
     - +0.707 (slice), +0.225 (top, flow timer)
     - 0
     - +0.104 (slice), +0.053 (top, flow timer)
     - 512 tracks entering detailed routing (top), 0 router
     - not run
     - 223,485 / 973,632 um2 cells
   * - R26
     - ``2beb8cc``
     - both
     - release 1.1: clean rebuild, whole sign-off with the record written, own checks, hand-off views, release runs; SIGNOFF PASS at both levels; views agree with flat timing; net-delay figure missed at both levels
     - +0.765 (slice), +0.301 (top)
     - 0
     - +0.133 (slice), +0.063 (top)
     - 512 tracks entering detailed routing (top), 0 router
     - 0 (extra rules, flat)
     - 223,485 / 973,632 um2 cells, of which spares 5,142 / 19,777 um2
   * - R27
     - working tree on ``dc69284``
     - piautos_roc
     - the top's placement improved before its repair instead of after: placed WNS from -0.514 to +0.373 ns, but flat setup +0.035 against +0.238 ns; not adopted
     - +0.034 (flow timer, after the ECO)
     - 0
     - +0.091 (flow timer)
     - 1,464 tracks entering detailed routing, 0 router
     - not run
     - 993,908 um2 cells
   * - R28
     - working trees from ``c3ccae4`` to ``dd261df``
     - piautos_roc
     - lock filter ECO on release 1.1's top: filter register on the sample's input side, clock taps (leaves, spare buffers, the sample leaf's parent net; the last adopted), routing with every other wire held and branches for nets that only gain pins, Metal5 and Via4 held (not adopted), equivalence against the whole resynthesis undecided, against the ECO netlist passed
     - +0.156 (flow timer, adopted form; -0.277 to +0.188 across the trials)
     - 0
     - +0.053 (flow timer, adopted form)
     - 0 router violations in every routed trial
     - 0 (router check)
     - 973,632 um2 cells, 39 spares in use
   * - R29
     - ``dd261df``, signed off on ``d4d3995``
     - both
     - release 1.2: clean rebuild of release 1.1 (equal to R26), lock filter ECO, whole sign-off with the record written, frozen comparison, own checks, hand-off, release runs; SIGNOFF PASS at both levels; net-delay figure of the base layout missed at both levels
     - +0.765 (slice), +0.306 (top)
     - 0
     - +0.133 (slice), +0.063 (top)
     - base layout's; the ECO routed 136 nets with 0 router violations
     - 0 (extra rules, flat; a first run killed by the machine's memory limit)
     - 223,485 / 973,632 um2 cells; 39 top spares in use (1,119 um2)
   * - R30
     - working tree on ``1354daf``
     - piautos_roc
     - the placement improvement bounded to 5 rows (18.9 um), on release 1.1's RTL: placed WNS from -0.514 to +0.414 ns; adopted
     - +0.229 (flow timer, after the ECO)
     - 0
     - +0.054 (flow timer)
     - 1,114 tracks entering detailed routing, 0 router
     - not run
     - 986,357 um2 cells
   * - R31
     - working tree on ``1354daf``
     - piautos_roc
     - the top's global-route overflow: a column of the strip at x 3,000 to 3,500 um crossed by the broadcast and counter nets, and backbone hops that the global router takes off TopMetal2; eight placement tries and the grid's strip straps at 8 um (R37's trial), none at zero; not adopted
     - as R30
     - 0
     - as R30
     - 351 to 1,114 tracks (trials)
     - not run
     - as R30
   * - R32
     - working trees on ``1354daf`` and ``345a16e``
     - link_slice
     - the slice's global route: density 0.70, four via cut columns under the TopMetal1 stripes, keep-outs at queue 0's corners, a whole global route after repair, local tie cells for the registers without a reset (a 290-buffer constant tree removed); adopted
     - +0.793
     - 0
     - +0.104
     - 1 track entering detailed routing (0 in R37's layout)
     - 0 (router check)
     - 223,505 um2 cells
   * - R33
     - working tree on ``1354daf``
     - both
     - spare flops on the clock and reset trees, slice clock pads chosen by measured arrival at both corners; adopted
     - +0.595 (slice), +0.275 (top)
     - 0
     - +0.126 (slice), +0.069 (top)
     - 33 / 821 tracks entering detailed routing, 0 router
     - 0 (router check)
     - 221,986 / 984,934 um2 cells
   * - R34
     - working tree on ``1354daf``
     - both
     - transition limits of 1.0 ns on signal nets and 0.23 ns on clock paths, with constant nets tied at their loads and the test inputs repaired as switching nets; own clock-path slew check; adopted
     - +0.698 (slice, routed), +0.335 (top, routed)
     - 0
     - +0.054 (top, flat)
     - not recorded
     - not run
     - +0.5% (slice), +4.5% (top) cell area
   * - R35
     - working tree on ``1354daf``
     - both
     - the flow's timer against sign-off on release 1.2's layout: the kit's Liberty capacitance ranges and the flow's own extractor; flow reads sign-off's worst paths within 1 ps after the fix; adopted
     - +0.763 (slice), +0.257 (top), flow timer on R29's layout
     - 0
     - +0.133 (slice), +0.062 (top)
     - no layout
     - no layout
     - no layout
   * - R36
     - working tree on ``1354daf``
     - both
     - metal and Activ fill as a flow stage from the kit's rule values, density checked by sign-off's deck: Metal2 stays under the kit's 35% at both levels, Metal3 and Metal4 at the top; adopted
     - +0.700 (slice), +0.157 (top), flow timer with fill
     - 0
     - +0.125 (slice), +0.052 (top)
     - R26's layout
     - 0 on the filled slice (main and extra rules); density misses
     - R26's layout
   * - R38
     - working tree on ``345a16e`` with R32 to R35
     - piautos_roc
     - the top's wire estimate fitted again on the paths near failing, against the extraction of R35: WNS gap from 0.399 to 0.126 ns; adopted
     - +0.030 (flow timer, after the ECO)
     - 0
     - as before within 8 ps
     - not recorded
     - 0 (router check)
     - not recorded
   * - R39
     - ``345a16e`` (target ``release-1.2``)
     - both
     - release 1.2 built and signed off from its commit ``1354daf``: every final DEF equal to R29's, SIGNOFF PASS at both levels, ECO netlist equal to the patched RTL
     - +0.765 (slice), +0.306 (top)
     - 0
     - +0.133 (slice), +0.063 (top)
     - as R29
     - as R29
     - as R29
   * - R37
     - ``84cd292``, signed off on ``88e91f6``
     - both
     - release 2.0: Revision B in the RTL, both levels laid out again with R30 to R38 (five integration layouts first), fill, whole sign-off with the record written, density from its own configurations, own checks, hand-off, release runs; SIGNOFF PASS at both levels; net-delay figure missed at both levels, WNS figure and spare clock check missed at the top, density minimums missed
     - +0.741 (slice), +0.030 (top)
     - 0
     - +0.126 (slice), +0.058 (top)
     - 0 / 351 tracks entering detailed routing, 0 router
     - 0 (main deck, both levels; the slice's extra rules); density misses listed
     - 223,035 / 999,919 um2 cells
   * - R40
     - working trees on ``2a81811``
     - piautos_roc
     - the top's global-route overflow and WNS figure at their causes: a clock buffer in the margin's last partial gcell (globally routed over 560 um, 1,519 hold cells), full via stacks under the stripes, TopMetal2's adjustment and the global router's restart off the tracks; fixes adopted in ``fed0cdc``, each rail fed at every other stripe tried and not adopted
     - +0.164 (flow timer, after the ECO; +0.443 routed)
     - 0
     - +0.052 (flow timer)
     - 0 / 341 tracks entering detailed routing (R37: 499)
     - 0 (router check)
     - 998,856 um2 top cells
   * - R41
     - ``fed0cdc``
     - both
     - release run of R40's fixes: layout equal to R40's, slice SIGNOFF PASS, own checks as R40; top SIGNOFF FAIL on two pins of a broadcast wire at 1.003 and 1.001 ns of slew against 1.0 ns (slow), which the ECO rounds did not repair; fixed in ``a0c4c1b``, run stopped
     - +0.741 (slice), +0.164 (top)
     - 0
     - +0.126 (slice), +0.054 (top)
     - 0 / 341 tracks entering detailed routing
     - 0 (main deck, both levels)
     - as R40
   * - R42
     - ``a0c4c1b``
     - both
     - release 2.0 with R40's fixes and R41's repair in the ECO rounds: clean clone laid out with fill, whole sign-off with the record written, density from its own configurations, own checks (the strict antenna reading added), hand-off, release runs, proofs; SIGNOFF PASS at both levels; WNS figure held at both levels; net-delay figure, the top's global-route overflow and density rules missed
     - +0.741 (slice), +0.157 (top)
     - 0
     - +0.126 (slice), +0.055 (top)
     - 0 / 341 tracks entering detailed routing, 0 router
     - 0 (main deck, both levels; extra rules: 0, 862 rules, flat); density misses listed
     - 223,035 / 1,000,079 um2 cells

   * - R43
     - release 2.0's top (R42), ``caf9caf``
     - piautos_roc
     - Revision C as a metal-only ECO: the rank term behind each of the 120 pair registers needs two spare gates (240), 63 spare logic cells lie within reach; not possible, release 2.1 laid out anew
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R44
     - ``812b08a`` by ``make release-2.0``
     - both
     - release 2.0 rebuilt and signed off from its commit: final DEFs byte-equal to R42's, SIGNOFF PASS at both levels, strict antenna reading passing inside make signoff, net-delay figure open as at the release
     - +0.741 (slice), +0.157 (top)
     - 0
     - +0.126 (slice), +0.055 (top)
     - as R42
     - as R42
     - as R42
   * - R45
     - ``2a024b6``
     - both
     - release 2.1: Revision C laid out anew (four trial layouts of the top for the spare flops' clocks), clean clone to GDS with fill, sign-off with the record written, release runs, frozen comparison with release 2.0, density from its own configurations, own checks, hand-off marked against release 2.0, proofs, extra-rules DRC; SIGNOFF PASS at both levels; net-delay figure and the top's global-route overflow missed
     - +0.741 (slice), +0.334 (top)
     - 0
     - +0.126 (slice), +0.061 (top)
     - 0 / 412 tracks entering detailed routing, 0 router
     - 0 (main deck, both levels); density as listed
     - 223,035 / 1,003,465 um2 cells
   * - R46
     - ``5041bb0``
     - both
     - release 2.2: rule 3's releases and the snapshot bank mended; nine layouts of the top for the start flags' timing (TopMetal2 hops, port buffers), record written, clean clone through make signoff; SIGNOFF PASS at both levels; net-delay figure, the top's WNS gap and global-route overflow missed
     - +0.741 (slice), +0.039 (top)
     - 0
     - +0.126 (slice), +0.052 (top)
     - 0 / 435 tracks entering detailed routing, 0 router
     - 0 (main deck, both levels); density as listed
     - 223,035 / 1,046,550 um2 cells
   * - R47
     - ``3fbb272``
     - both
     - release 2.2's layout of R46: extra-rules DRC of the top, release 2.0 rebuilt and signed off, frozen comparison, hand-off views against release 2.0, mutant miters; the C1 test; CI
     - as R46
     - 0
     - as R46
     - as R46
     - 0 (main deck and extra rules at the top); density as R46
     - as R46
