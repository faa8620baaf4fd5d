R26 release 1.1
===============

A fresh clone of commit ``2beb8cc``, with every slice input buffered at its
pin, the spare rows taken by their centres and the top's repairs at the
higher area price (R25), and an empty build folder: both levels from
synthesis to GDS on 6 threads (519 s), the whole sign-off of each level with
``--record`` (303 s for the slice, 793 s for the top), the project's own
checks and their bad cases (59 s), ``make handoff`` (32 s), ``signoff run
signoff/LEVEL.toml --release`` at both levels (179 s and 777 s),
and the formal proofs of R19 with the slice input rule (531 s).
Both levels pass::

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

The layout is the one of R25's last try, figure for figure. The project's
own checks::

    PASS flat_timing func slow: 4 slices flat, setup 0.238 ns, hold 0.212 ns, boundary agrees with the views within 0.020 ns
    PASS flat_timing func fast: 4 slices flat, setup 2.351 ns, hold 0.054 ns, boundary agrees with the views within 0.020 ns
    PASS flat_timing shift slow: 4 slices flat, setup 1.743 ns, hold 0.212 ns, boundary agrees with the views within 0.020 ns
    PASS flat_timing shift fast: 4 slices flat, setup 5.269 ns, hold 0.054 ns, boundary agrees with the views within 0.020 ns
    FAIL correlation link_slice: mean net delay error 8.6%, 21 nets beyond 25%, WNS gap 0.061 ns, 0 new failing endpoints
    FAIL correlation piautos_roc: mean net delay error 10.2%, 49 nets beyond 25%, WNS gap 0.058 ns, 0 new failing endpoints

The scan shift, reset, TopMetal2 spacing and spare checks pass at both
levels, and every bad case was rejected for its expected reason. The checks
step ends with status 2 for the net-delay figure alone. Across
all compared slice pins the views and flat timing differ by at most 1.2 ps
(``u_slice0/bcast_data[3]``, hold at the fast corner), against 133 ps on
``scan_in[2]`` in R24.

The top's DRC with the kit's extra rules ran on a second clone of the same
commit, with this clone's layout copied in and no sign-off of the slice, so
that it read the slice and its SRAMs flat::

    PASS  drc          3 of 3 items passed, 6763 s
            note: density was not checked
    SIGNOFF PARTIAL piautos_roc-extra_rules (not signed off): 1 passed; not run: lock, design, ...

The deck ran 862 rules. No note names a black box, so the slice and its
SRAMs were read whole.

The lock check has nothing to compare in a clone outside the project's
folder. ``signoff lock`` passes in the project's checkout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first landing of 1.1 (R24)
     - release 1.1 (R26)
   * - sign-off setup / hold, slice (ns)
     - +0.632 / +0.151
     - +0.765 / +0.133
   * - sign-off setup / hold, top (ns)
     - +0.323 / +0.064
     - +0.301 / +0.063
   * - IR drop VDD / VSS, slice
     - 0.07% / 0.05%
     - 0.08% / 0.05%
   * - IR drop VDD / VSS, top
     - 0.33% / 0.36%
     - 0.32% / 0.34%
   * - power, slice / top (mW)
     - 20.5 / 127.7
     - 19.7 / 125.1
   * - cell area, slice / top (um2)
     - 224,013 / 968,677
     - 223,485 / 973,632
   * - spare groups, slice / top
     - 26 / 99
     - 26 / 100
   * - net delay, slice: mean, beyond 25%
     - 8.8%, 11
     - 8.6%, 21
   * - net delay, top: mean, beyond 25%
     - 9.7%, 47
     - 10.2%, 49
   * - WNS gap, slice / top (bound 0.150 ns)
     - 0.137 / 0.185 ns (top missed)
     - 0.061 / 0.058 ns
   * - flat timing, func setup / hold
     - +0.121 / +0.053 ns
     - +0.238 / +0.054 ns
   * - slice views against flat timing (bound 20 ps)
     - within 20 ps but ``scan_in[2]`` hold in shift mode, up to 133 ps
     - within 1.2 ps
   * - placed WNS, slice / top (project target -0.36 ns)
     - +0.909 / +0.274 ns
     - +0.921 / -0.514 ns (top missed)
   * - global-route overflow entering detailed routing, top
     - 1,897 tracks
     - 512 tracks

What failed or stays open
-------------------------

- The net-delay figure misses at both levels, at the top on its mean too.
- The top's placed WNS misses the project's own target. The place stage's
  repair ended at +0.642 ns, and the placement improvement after it moved
  two rebuilt gates (``remap19420``, ``remap19714``) so that one allocator
  path crosses 350 um of the strip twice (R27). The clock tree stage
  repairs it.
- The slices' registers receive ``core_clk`` 52 to 122 ps after the top's
  own at the slow corner, and 37 to 95 ps at the fast one.
- Metal density was not checked.
