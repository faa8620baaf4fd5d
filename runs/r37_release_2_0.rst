R37 release 2.0
===============

Release 2.0 lays out both levels again from the RTL of Revision B (commit
``c867143``) with the changes of runs R30 to R38. Five integration layouts
in the working tree put those changes together, each judged at the stage
figures, the flow figures and the project's own checks; the release run
then rebuilt both levels from a clean clone of commit ``84cd292`` and
signed them off with the configurations of ``88e91f6``.

Integration
-----------

All on 6 threads in the working tree, both levels from the stage that the
change reached. Setup at the slow corner and hold at the fast one, flow
timer, ns; overflow is the global route entering detailed routing, top /
slice, in tracks over the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - layout
     - added
     - top placed / post-CTS / routed
     - top after ECO
     - overflow
     - what it showed
   * - 2.0 on release 1.1's scripts
     - Revision B alone
     - +0.571 / +0.243 / +0.142
     - +0.126 / +0.053
     - 737 / 40
     - flat setup +0.122 ns; the placed WNS meets the target on this netlist
       even with the unbounded improvement
   * - I1
     - R32 (first round), R33, R35
     - +0.718 / +0.490 / +0.789
     - +0.414 / +0.065
     - 331 / 3
     - sign-off's slack read +0.4126 / +0.0650 ns against the flow's
       +0.414 / +0.065; WNS gap 0.399 ns, the wire estimate still fitted to
       the old extractor
   * - I2
     - R30, strip straps of 8 um
     - +0.621 / +0.507 / +0.612
     - +0.210 / +0.056
     - 489 / 3
     - narrower straps did not clear the strip's column; not adopted
   * - I3
     - R32 (second round), R34
     - +0.755 / +0.298 / +0.502
     - +0.364 / +0.061
     - 3,717 / 0
     - the transition limits' buffers raise the top's overflow; one branch
       of a gated clock at 0.28 ns after routing (slow), over the clock-path
       limit
   * - I4
     - R38, the tree built to the clock-path limit, R32's third round
     - +0.507 / +0.522 / +0.354
     - +0.347 / +0.058
     - 1,196 / 1
     - the third round leaves 1 track in the slice; not adopted
   * - I5
     - third round taken out
     - +0.622 / +0.339 / +0.438
     - +0.392 / +0.056
     - 3,281 / 0
     - one clock leaf input at 0.2304 ns against 0.230 ns (slow); the tree
       is then built to 90% of the limit

I5's layout equals what commit ``1f64995`` builds; a release run of that
commit was stopped at its ECO stage once I5 showed the clock leaf, and the
tree was built to 90% of the limit in ``84cd292``.

Release run
-----------

A clean clone of ``84cd292`` was laid out with ``make final-link_slice
top-final`` (1,323 s on 6 threads, fill included). Its first sign-off ran
with the density rules in the whole run: the slice failed only on two of
them (Metal2 32.0%, TopMetal2 0%), and the top's LVS and levels checks then
refused the slice as not signed off. The density rules moved to
configurations of their own (``88e91f6``), and the clone was signed off
again on the same layout, whose inputs that commit does not touch.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 / 1.2 (R26, R29)
     - release 2.0 (R37)
   * - sign-off, slice
     - SIGNOFF PASS, +0.765 / +0.133 ns
     - SIGNOFF PASS, +0.741 / +0.126 ns
   * - sign-off, top
     - SIGNOFF PASS, +0.301 / +0.063 ns (1.1), +0.306 / +0.063 ns (1.2)
     - SIGNOFF PASS, +0.030 / +0.058 ns
   * - density, slice / top (own configurations)
     - not checked
     - slice: Metal2 32.0%, TopMetal2 0%, the rest met (OPEN);
       top: Metal2 29.5%, Metal3 33.0%, Metal4 34.7%, one Metal2 window
       at 24.79%, the rest met (pending)
   * - placed WNS, top
     - -0.514 ns
     - +0.622 ns
   * - flow timer after the ECO, top / slice (setup, hold)
     - +0.225 / +0.053, +0.707 / +0.104 ns
     - +0.030 / +0.058, +0.745 / +0.127 ns
   * - flat timing, ``func`` setup / hold
     - +0.238 / +0.054 ns (1.1), +0.156 / +0.054 ns (1.2)
     - +0.030 / +0.058 ns
   * - overflow entering detailed routing, top / slice
     - 512 / 40 tracks
     - 351 / 0 tracks
   * - slices' registers against the top's mean, slow / fast
     - +52 to +122 / +37 to +95 ps
     - +27 to +56 / +18 to +43 ps
   * - clock-path slew, worst pin, top / slice (slow)
     - no limit; 0.24 ns at the top (R34)
     - 0.208 / 0.139 ns against 0.23 ns
   * - worst data slew (slow)
     - 1.64 ns
     - within 1.0 ns (sign-off's electrical check)
   * - net delay, slice / top
     - 8.6%, 21 / 10.2%, 49
     - 7.1%, 8 / 17.6%, 218
   * - WNS gap, slice / top
     - 0.061 / 0.058 ns
     - 0.053 / 0.273 ns, 3 endpoints failing only after routing
   * - cells after the ECO, top / slice (um2)
     - 973,632 / 223,485
     - 999,919 / 223,035
   * - scan chains, top
     - 16 chains, 15,753 flops, 16 functional flops outside (1.2)
     - 16 chains, 15,769 flops, every functional flop on a chain

The top's setup margin is thin. Its worst paths run from ``backbone_in`` to
the west-margin stage registers, which took hold delay cells in the repair
on the global routes: the global route, 351 tracks over its adjusted
capacity at that point, read those registers' clock 1.03 ns later than
routing did, and the hold repair answered it. Routed, the paths read
-0.022 ns, and the ECO rounds brought them to +0.030 ns.

Release runs, proofs and earlier releases
-----------------------------------------

The hand-off views were written and read back at both levels
(``make handoff``, 34 s). ``signoff run --release`` passed for the slice
(29 checks) and for the top (30 checks). ``make mutant-miters check-slice-input
mutants-lock_filter`` passed: the three mutant miters, the 12 runs with the
slice input rule, and the six filter mutants each caught. CI passed from a
clean clone of ``84cd292`` (767 s). ``make release-1.1`` and ``make
release-1.2`` built and signed off releases 1.1 and 1.2 from their commits
on the same machine: SIGNOFF PASS for both levels of each, both ending on
their own open net-delay figure as at their release (R39).

What failed or was not checked
------------------------------

- The net-delay figure at both levels, and the WNS figure at the top
  (pending).
- The spare clock check at the top: five spare flops over its own 150 ps
  of clock-pin slew at the slow corner (up to 208 ps, under the constraints'
  0.23 ns) and one arriving 153 ps early (pending).
- The density rules: the slice's Metal2 and TopMetal2, and at the top
  Metal2, Metal3, Metal4 and one Metal2 window
  (pending).
- The top's global route entering detailed routing with 351 tracks over its
  adjusted capacity (item c at the top, R31).
- The top's DRC with the kit's extra rules was not run on release 2.0: it
  takes over two hours flat, and the session had no room for it after the
  release runs. The whole sign-off ran the main deck at both levels and the
  slice's extra rules.
