R45 release 2.1: Revision C laid out anew
=========================================

Revision C cannot be made on release 2.0's metal (R43), so release 2.1 is a
new layout of Revision C's RTL (``41ecd07``) with release 2.0's flow,
outline, pin order and supply straps. Before the release run, four layouts
of the top were made in the working tree, each judged on the flow's reports
and the project's own checks:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - routed / after ECO setup (ns)
     - overflow into detailed routing
     - finding
   * - 1
     - Revision C's RTL alone
     - +0.514 / +0.269
     - 385 tracks
     - spare clock check: seven spares at 150 to 164 ps of clock-pin slew,
       all at the far end of leaves that an ``sg13g2_buf_2`` drives
   * - 2
     - the spares' leaves upsized on the placement estimate
     - +0.498 / +0.155
     - 1,088 tracks
     - six other spares 152 to 170 ps ahead of their neighbours: they sat on
       the free-running tree among registers behind clock gates
   * - 3
     - early spares moved to a free-running leaf near their neighbours'
       mean, or put behind a clock buffer of their own
     - +0.532 / +0.333
     - 412 tracks
     - the spare check counted the buffers, named ``spare_<group>_...``,
       into the groups and failed on six items
   * - 4
     - the buffers named ``clock_delay_<group>``
     - +0.532 / +0.333
     - 412 tracks
     - every own check passes but the net-delay figure

The spares' treatment is in the layout note (Spare cells). Moving a spare
onto a gated leaf would have matched its neighbours too, but a fix could
then not use it outside that gate's branch, so the move only takes
free-running leaves. The overflow swings by a factor of three between
layouts of one floorplan, as R40 saw.

Release run
-----------

A clean clone of ``2a024b6`` with ``build/`` linked outside it was laid out
with ``make final-link_slice top-final`` (1,026 s on 6 threads). Every
final DEF and netlist was byte-equal to layout 4, the filled GDS of both
levels equal by ``strmcmp``, and the slice's DEF, netlist, views and SPEF
byte-equal to R42's (its filled GDS equal by ``strmcmp``). The clone then
ran the steps of ``make signoff`` with the record written, the release
runs, the frozen comparison, the hand-off and the proofs. At 15:17 the
machine ran short of memory with the extra-rules DRC beside the clone's
runs; stopping the density run to free it stopped its whole process group,
which held the top's release run and the last checks (the top's strict
antenna reading, the equivalence proofs and the bad cases). Those steps
were run again in the clone, the density run after the top's release run.
The clone's hand-off manifest reads "tree modified (2 paths)": the record
run had rewritten ``runs/signoff.csv``, and the layout stage the picture.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off, slice, ``--record``
     - SIGNOFF PASS, 28 checks, +0.741 / +0.126 ns (272 s)
   * - sign-off, top, ``--record``
     - SIGNOFF PASS, 29 checks, +0.334 / +0.061 ns, IR 0.33% / 0.36%,
       128.4 mW (921 s)
   * - ``signoff run ... --release``, slice / top
     - SIGNOFF PASS, 29 checks / SIGNOFF PASS, 30 checks
   * - ``make signoff-frozen-2.0``
     - PASS: ports, pins, pin order and outline unchanged from release
       2.0's final top (R44); 17,167 cells added, 16,997 removed, 25,516
       resized, 39,733 moved, 70,560 nets rerouted, as a new layout
   * - ``make handoff``
     - views written and read back; the manifest marks all 11 slice views
       unchanged from release 2.0 and all 11 top views changed
   * - own checks, both levels and the bad cases
     - all pass but the net-delay figure at both levels (slice 7.1%, 8 nets; top 15.5%, 177 nets); WNS gap 0.053 / 0.047 ns; spare clocks at the top -107 ps, 141 ps; flat timing +0.332 / +0.061 ns (``func``), views within 0.020 ns; strict antenna reading clean at both levels; the synthesized netlists proved equal to the RTL; every bad case fails as it must
   * - ``make signoff-density``
     - open on the global rows: slice M2.j 32.0% and TM2.c 0%, top M2.j 30.14%, M3.j 33.61%, M4.j 34.56%; no Metal2 window under 25% at the top (the run failed on the pending row M2Fil.h, with nothing under it; with the row removed, the top's density run on the same GDS ended OPEN on the three global rows, 3 of 6 items passed)
   * - ``make mutant-miters check-slice-input mutants-lock_filter
       mutants-rank``
     - the three mutant miters pass, the testbench's 12 runs pass with the slice input rule bound in, the six lock filter mutants and the seven Revision C mutants are each caught, the copies without a mutant pass
   * - the top's extra-rules DRC, flat (``make signoff-extra-rules``, on
       layout 4's filled GDS, which ``strmcmp`` found equal to the clone's)
     - first run: no marker in seven of eight parts (front, back, wells, five of the six extra-rule decks); the machine's memory limit killed the sixth deck's KLayout (exit -9, 9 GB) at about 15:15 while the release run's sign-off, checks and density ran beside it, so the run ended in an error after 5,778 s. A second run was started at 16:13, alone but for the top's density run

Excerpts of the reports:

.. code-block:: text

   SIGNOFF PASS link_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS piautos_roc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  frozen       4 of 4 items passed, 98 s
   PASS spare_clocks piautos_roc func: 200 spare flops on their domain's tree, worst offset -107 ps, worst slew 141 ps
   PASS flat_timing func slow: 4 slices flat, setup 0.332 ns, hold 0.233 ns, boundary agrees with the views within 0.020 ns
   FAIL correlation piautos_roc: mean net delay error 15.5%, 177 nets beyond 25%, WNS gap 0.047 ns, 0 new failing endpoints

The layout picture in ``doc/images`` shows release 2.1's top. As a new
layout it has no patch to mark; the allocator's changed rank logic is
spread through the strip's placement like the rest of the top.

The lock check is not applicable in the clone, which has no copy of the
locked limits beside it; ``signoff lock`` in the working checkout passed
(0 of 2 locked files missing or changed).

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (R42)
     - release 2.1 (R45)
   * - top's own cells, synthesized
     - 36,885
     - 37,098
   * - top setup / hold at sign-off (ns)
     - +0.157 / +0.055
     - +0.334 / +0.061
   * - top placed / post-CTS / routed / after ECO setup, flow (ns)
     - +0.668 / +0.494 / +0.443 / +0.159
     - +0.630 / +0.585 / +0.532 / +0.333
   * - WNS gap, top
     - 0.049 ns
     - 0.047 ns
   * - net delay, top: mean, nets over 25%
     - 17.9%, 241
     - 15.5%, 177
   * - overflow into detailed routing, top
     - 341 tracks
     - 412 tracks
   * - spare clocks, top: worst offset, slew
     - -139 ps, 150 ps
     - -107 ps, 141 ps
   * - slices' clock arrival against the top's mean, slow / fast
     - +36 to +93 / +40 to +55 ps
     - -28 to +33 / -16 to +50 ps
   * - top setup with its fill grounded (flow, slow)
     - -0.029 ns
     - +0.280 ns on ``u_slice1/scan_in[1]``; R42's path, ``u_slice3/scan_in[1]``, +1.02 ns
   * - static IR drop, top (VDD, VSS)
     - 0.33%, 0.36%
     - 0.33%, 0.36%
   * - power, top with slices (typical)
     - 129.3 mW
     - 128.4 mW
   * - top cell area after the ECO
     - 1,000,079 um2
     - 1,003,465 um2
   * - density, top
     - Metal2 29.25%, Metal3 33.63%, Metal4 34.46%, five Metal2 windows at 24.22% to 24.99%
     - Metal2 30.14%, Metal3 33.61%, Metal4 34.56%, no Metal2 window under 25% (lowest 25.79%, our count)
   * - slice
     - release 2.0's
     - unchanged (byte-equal DEF, netlist, views, SPEF)

CI (``.ci/run``) passed from a clean clone of the release commit
``617dda2`` with an empty home folder: "7 passed, 0 failed" in 794 s.

What failed or was not checked
------------------------------

- The net-delay figure at both levels (pending).
- The top's global route entering detailed routing with 412 tracks over its
  adjusted capacity (pending).
- The kit's global density minimums at both levels (pending, chip rules): slice Metal2 32.0% and TopMetal2 0%, top Metal2 30.14%, Metal3 33.61%, Metal4 34.56%, counting the SRAM macros' own metal.
- The top's extra-rules DRC on release 2.1's GDS: one of its eight parts was
  killed by the memory limit in the first run, and the second run had not
  ended at the release.
- Review finding C1 has no directed test (a leaving link with a full
  boundary FIFO).
- ``make signoff`` was not run as one command: the clone ran its steps one
  by one, as above, so that the record could be written.

The top's density run with the window row removed was made in the working
tree on layout 4's filled GDS, equal to the clone's:

.. code-block:: text

   OPEN  drc          3 of 6 items passed, 1410 s
   SIGNOFF PARTIAL piautos_roc-density (not signed off): 0 passed; open: drc
