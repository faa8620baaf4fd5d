R24 release 1.1
===============

A fresh clone of commit ``284ecbd``, with the SRAM pairs 2.52 um apart, and
an empty build folder: the slice and then the top from synthesis to GDS on 8
threads (about 8 minutes), the whole sign-off of each level with
``--record`` (282 s for the slice, 764 s for the top), the project's own
checks and their bad cases (58 s), ``make handoff`` (28 s), ``signoff run
signoff/LEVEL.toml --release`` at both levels (178 s and 792 s),
and the formal proofs of R19 with the slice input rule (535 s). Both
levels pass::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS link_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS piautos_roc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS link_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS piautos_roc: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS mutant_miter committed_sent_line_no_reset
    PASS mutant_miter allocator_idle
    PASS mutant_miter queue_region_write_open

The slice input rule held in all 12 testbench runs.

Before the whole runs, the slice's DRC alone (``--only drc``) passed on the
new spacing, and the check of R23 found no Metal2 or NWell pair too close
near either pair boundary. The top's DRC with the kit's extra rules ran on a
second clone of the same commit, with this clone's layout copied in and no
sign-off of the slice, so that it read the slice and its SRAMs flat::

    PASS  drc          3 of 3 items passed, 6219 s
            note: density was not checked
    SIGNOFF PARTIAL piautos_roc-extra_rules (not signed off): 1 passed; not run: lock, design, ...

No note names a black box, so the slice and its SRAMs were read whole.

The lock check has nothing to compare in a clone outside the project's
folder; ``signoff lock`` passes in the project's checkout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R16)
     - release 1.1 (R24)
   * - sign-off setup / hold, slice (ns)
     - +0.775 / +0.130
     - +0.632 / +0.151
   * - sign-off setup / hold, top (ns)
     - +0.145 / +0.076
     - +0.323 / +0.064
   * - IR drop VDD / VSS, slice
     - 0.07% / 0.07%
     - 0.07% / 0.05%
   * - IR drop VDD / VSS, top
     - 0.32% / 0.35%
     - 0.33% / 0.36%
   * - power, slice / top with slices (typical corner, workload)
     - 20.1 / 127.9 mW
     - 20.5 / 127.7 mW
   * - cell area, slice / top (um2)
     - 218,350 / 935,673
     - 224,013 / 968,677, of which spares 5,142 / 19,579
   * - spare cells, slice / top
     - none
     - 312 in 26 groups / 1,188 in 99 groups
   * - net delay, slice
     - 7.1%, 11 beyond 25%
     - 8.8%, 11 beyond 25%
   * - net delay, top
     - 9.9%, 63 beyond 25%
     - 9.7%, 47 beyond 25%
   * - WNS gap, slice / top (bound 0.150 ns)
     - 0.132 / 0.016 ns
     - 0.137 / 0.185 ns (top missed)
   * - flat timing, func setup / hold
     - +0.065 / +0.005 ns
     - +0.121 / +0.053 ns
   * - slice views against flat timing (bound 20 ps)
     - not compared
     - within 20 ps but ``scan_in[2]`` hold in shift mode, up to 133 ps
   * - global-route overflow entering detailed routing, top
     - 1,067 tracks
     - 1,897 tracks
   * - mutant survivors with an answer
     - 5 of 7
     - 7 of 7
   * - SRAM pair spacing
     - abutted (M2.b, NW.b found flat in R23)
     - 2.52 um

The own checks, from ``make checks-link_slice checks-piautos_roc
checks-bad``::

    FAIL correlation link_slice: mean net delay error 8.8%, 11 nets beyond 25%, WNS gap 0.137 ns, 0 new failing endpoints
    FAIL correlation piautos_roc: mean net delay error 9.7%, 47 nets beyond 25%, WNS gap 0.185 ns, 0 new failing endpoints
    PASS flat_timing func slow: 4 slices flat, setup 0.121 ns, hold 0.216 ns, boundary agrees with the views within 0.020 ns
    PASS flat_timing func fast: 4 slices flat, setup 2.408 ns, hold 0.053 ns, boundary agrees with the views within 0.020 ns
    FAIL flat_timing shift slow: 4 slices flat, setup 2.187 ns, hold 0.216 ns; 3 slice pins disagree with the views, such as u_slice1/scan_in[2] (min) reads 0.133 ns better through the views
    FAIL flat_timing shift fast: 4 slices flat, setup 5.381 ns, hold 0.053 ns; 2 slice pins disagree with the views, such as u_slice0/scan_in[2] (min) reads 0.048 ns better through the views

Scan shift, reset, TopMetal2 spacing and the spare cells pass at both
levels, and every bad case was rejected for its expected reason. CI's
floorplan check still held the SRAMs of a pair to abutment and failed on a
clean clone of the release candidate; it now holds them to the planned gap
(commit ``b7e085b``, which changes no layout), and CI passed again.

What moved, and why
-------------------

The SRAM spacing moved every cell of the slice a little, and with it the
slice views and the whole top. The top's net-delay count and WNS figure
then moved as much as they do between any two layouts of the adopted flow
(R22, After this run). The WNS figure at the top, met on R23's layout, now
misses: the clock tree stage read 0.325 ns, and the routed top 0.040 ns.
The views' disagreement on ``scan_in[2]`` is new on this layout too: the
slice's wire behind that pin is long here, and a view lumps it into the
pin's capacitance, so the top's driver reads slower through the view than
flat, which gives hold slack that flat timing does not.

Open at the release, and why:

- The net-delay flow figure at both levels, the WNS flow figure at the
  top, and the views' agreement on ``scan_in[2]`` (``signoff/pending``).
  The design is therefore not signed off by the specification's rule,
  although the sign-off command passes every check at both levels.
- The top's global route enters detailed routing with overflow against the
  adjusted capacity (R22).
- Metal density, checked at neither level, because the GDS carries no fill.
