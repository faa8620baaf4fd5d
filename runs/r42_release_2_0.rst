R42 release 2.0 with R40's fixes
================================

A clean clone of commit ``a0c4c1b`` (R40's fixes of the top's global route
and R41's repair of the transition limits in the ECO rounds) was laid out
with ``make final-link_slice top-final`` on 6 threads (1,450 s, fill
included) and signed off with the record written. Every final DEF is
byte-equal to that of the work tree in which the change was tried, and
``strmcmp`` finds the filled GDS of both levels equal to it; the slice's
final DEF is byte-equal to R37's.

Sign-off and checks
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/link_slice.toml --record``
     - SIGNOFF PASS, 28 checks; setup +0.741 ns (slow), hold +0.126 ns
       (fast); IR 0.131% / 0.096%; 20.34 mW
   * - ``signoff run signoff/piautos_roc.toml --record``
     - SIGNOFF PASS, 29 checks; setup +0.157 ns (slow, ``scan_in[14]`` into
       slice 3), hold +0.055 ns (fast); shift +3.347 / +0.055 ns; IR
       0.327% / 0.359%; 129.34 mW with the slices; worst slew 0.901 ns
       against 1.0 ns after R41
   * - ``make -k checks-link_slice checks-piautos_roc checks-bad``
     - every check passes but the net-delay figure at both levels; every bad
       case fails as it must
   * - ``make signoff-density``
     - OPEN on density alone, as listed in ``signoff/pending``: slice Metal2
       32.00% and TopMetal2 0% (global); top Metal2 29.25%, Metal3 33.63%,
       Metal4 34.46% (global) and five Metal2 windows at 24.22% to 24.99%;
       every other density rule met
   * - ``make handoff``
     - views of both levels written and read back: 670 and 1,127 pins agree
       in LEF and Liberty at both corners; the netlists link (the top's with
       its four slices) and both modes' constraints read; every bad case
       rejected
   * - ``signoff run ... --release``, slice / top
     - SIGNOFF PASS, 29 checks / SIGNOFF PASS, 30 checks
   * - ``make mutant-miters check-slice-input mutants-lock_filter``
     - the three mutant miters pass, the testbench's 12 runs pass with the
       slice input rule bound in, and the six filter mutants are each caught
       (6,934 s after the clone's layout started, for the whole run)
   * - the top's extra-rules DRC, flat (``make signoff-extra-rules``, on the
       work tree's filled GDS, which ``strmcmp`` found equal to the clone's)
     - PASS, 862 rules, 9,469 s (started when the layout was adopted, in parallel with the run)
   * - the strict antenna reading (``make check-antenna-strict-LEVEL``, on
       the same GDS; the check was added after the run started and ran by
       its script on the clone's GDS)
     - PASS at both levels: no marker in 31 rules, Ant.b at 220, in 3 minutes
       (slice) and 32 minutes (top)

Excerpts of the reports:

.. code-block:: text

   link_slice: SIGNOFF PASS link_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   piautos_roc: PASS  electrical   19 of 19 items passed
   piautos_roc: PASS  slack        48 of 48 items passed
   piautos_roc: PASS  drc          3 of 3 items passed
   piautos_roc: PASS  lvs          10 of 10 items passed
   piautos_roc: PASS  levels       1 of 1 items passed
   piautos_roc: SIGNOFF PASS piautos_roc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   ir drop/VDD 0.32717 % (at most 1.5), 3.93 mV at u_slice2 (2541.96, 460.58)
   ir drop/VSS 0.35933 % (at most 1.5), 4.31 mV at rebuffer6270 (2068.78, 887.97)
   port_skew/func/slow_1p08V_125C/core_clk 0.16986 ns (at most 0.5), mean 2.269
   PASS flat_timing func slow: 4 slices flat, setup 0.158 ns, hold 0.218 ns, boundary agrees with the views within 0.020 ns
   PASS flat_timing func fast: 4 slices flat, setup 2.443 ns, hold 0.053 ns, boundary agrees with the views within 0.020 ns
   PASS scan_shift piautos_roc: 16 chains, 15769 flops, each passes 256 bits in exactly its length
   PASS spare_clocks piautos_roc func: 200 spare flops on their domain's tree, worst offset -139 ps, worst slew 150 ps
   PASS clock_slew piautos_roc func slow: 23001 pins read; worst u_slice0/clkbuf_0_core_clk/A 0.194 ns against 0.230 ns
   FAIL correlation piautos_roc: mean net delay error 17.9%, 241 nets beyond 25%, WNS gap 0.049 ns, 0 new failing endpoints
   FAIL correlation link_slice: mean net delay error 7.1%, 8 nets beyond 25%, WNS gap 0.053 ns, 0 new failing endpoints
   PASS antenna_strict piautos_roc: no marker in 31 rules; Ant.b at 220, no net counted as protected
   piautos_roc-extra_rules: PASS  drc          3 of 3 items passed, 9469 s (deck: ran 862 KLayout rules)
   piautos_roc-density: OPEN  drc          3 of 7 items passed (M2.j 29.253%, M3.j 33.632%, M4.j 34.463%, M2Fil.h 5 windows 24.218% to 24.993%)
   link_slice-density: OPEN  drc          3 of 5 items passed (M2.j 32.004%, TM2.c 0.000%)

Against release 1.2 and the first landing of 2.0
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 / 1.2 (R26, R29)
     - release 2.0, first landing (R37)
     - release 2.0 (R42)
   * - sign-off, slice
     - SIGNOFF PASS, +0.765 / +0.133 ns
     - SIGNOFF PASS, +0.741 / +0.126 ns
     - SIGNOFF PASS, +0.741 / +0.126 ns
   * - sign-off, top
     - SIGNOFF PASS, +0.301 / +0.063 ns (1.1), +0.306 / +0.063 ns (1.2)
     - SIGNOFF PASS, +0.030 / +0.058 ns
     - SIGNOFF PASS, +0.157 / +0.055 ns
   * - placed / post-CTS / routed setup, top (flow)
     - -0.514 ns placed
     - +0.622 / +0.339 / -0.022 ns
     - +0.668 / +0.494 / +0.443 ns
   * - WNS gap, slice / top
     - 0.061 / 0.058 ns
     - 0.053 / 0.273 ns, 3 endpoints failing only after routing
     - 0.053 / 0.049 ns, none
   * - net delay, slice / top
     - 8.6%, 21 / 10.2%, 49
     - 7.1%, 8 / 17.6%, 218
     - 7.1%, 8 / 17.9%, 241
   * - overflow entering detailed routing, top / slice
     - 512 / 40 tracks
     - 499 / 0 tracks
     - 341 / 0 tracks
   * - hold cells of the top's repair on the global routes
     - not recorded
     - 1,555
     - 1,101
   * - spare flops' clock at the top, worst slew / offset
     - no spare flop on a tree
     - 208 ps / -153 ps, 6 faults
     - 150 ps / -139 ps, none
   * - slices' registers against the top's mean, slow / fast
     - +52 to +122 / +37 to +95 ps
     - +27 to +56 / +18 to +43 ps
     - +36 to +93 / +40 to +55 ps
   * - clock-path slew, worst pin, top / slice (slow)
     - no limit; 0.24 ns at the top (R34)
     - 0.208 / 0.139 ns
     - 0.194 / 0.139 ns
   * - static IR drop, top (VDD, VSS)
     - 0.32%, 0.34% (1.2)
     - 0.33%, 0.36%
     - 0.33%, 0.36%
   * - top setup with its fill grounded
     - not timed
     - +0.013 ns
     - -0.029 ns
   * - cells after the ECO, top / slice (um2)
     - 973,632 / 223,485
     - 999,919 / 223,035
     - 1,000,079 / 223,035
   * - density, top
     - not checked
     - Metal2 29.5%, Metal3 33.0%, Metal4 34.7%, one Metal2 window 24.79%
     - Metal2 29.25%, Metal3 33.63%, Metal4 34.46%, five Metal2 windows at 24.22% to 24.99%

What failed or was not checked
------------------------------

- The net-delay figure at both levels (pending).
- The top's global route entering detailed routing with 341 tracks over its
  adjusted capacity (pending, R40).
- The density rules named above (pending); the top's Metal2 windows went
  from one to five with R40's layout.
- The top's setup with its fill drawn as ground (-0.029 ns on
  ``scan_in[14]``); sign-off reads no fill.
- The strict antenna reading did not run inside ``make signoff``. A later
  release check of ``f329255`` from a clean clone, with ``build/`` linked to
  a folder outside the checkout as the README says, failed
  ``check-antenna-strict-link_slice``, ``check-antenna-strict-piautos_roc``
  and ``check-antenna-strict-bad`` with "KLayout exited with 0 and no
  report": the script passed KLayout the report path relative to the build
  folder, and KLayout reads it from the folder of the deck's copy. The
  check failed closed. The figures above came from the script run by hand
  with an absolute output folder on this run's GDS, not from ``make
  signoff``. The script now hands KLayout absolute paths (``bd30ad8``), and
  ``make release-2.0`` runs this commit with the checks' folder given as
  an absolute path (R44).
