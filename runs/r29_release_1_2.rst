R29 release 1.2
===============

A fresh clone of commit ``dd261df`` with an empty build folder, brought to
``d4d3995`` before sign-off (the commits between add reports and the
equivalence target and change no input of the layout). make built both
levels of release 1.1 from synthesis to GDS on 6 threads, the lock filter
ECO on the top and its reports (1,246 s in all), then ran the whole
sign-off of the slice (526 s) and of the changed top (933 s) with
``--record``, the project's own checks and their bad cases, ``make
handoff``, ``signoff run signoff/LEVEL.toml --release`` at both levels, and
the proofs (mutant miters, slice input rule, the filter mutants and the
ECO netlist's equivalence). A first sign-off of the top in this clone was
stopped by the machine running out of memory while other runs were at
work; it was run again with only the extra-rules DRC beside it.

Release 1.1 rebuilt the same::

    R29 slice 11_eco.def, views, netlist, SPEF = R26's, byte for byte
    R29 top 11_eco.def = R26's, byte for byte
    R29 slice and top GDS = R26's, geometry compared cell by cell (KLayout LayoutDiff)

and the slice's sign-off wrote the same 19 figures to ``runs/signoff.csv``.
The ECO's DEF equals the one built in the project's own build folder, on
whose GDS the extra-rules DRC ran (geometry compared the same way).

Sign-off::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS link_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  frozen       9 of 9 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  rtl          7 of 7 items passed, 918 s
    SIGNOFF PASS piautos_roc-lock_filter: 30 passed; not applicable: lock, rebuilt, faults, record
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS link_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS piautos_roc-lock_filter: 31 passed; not applicable: lock, rebuilt, faults

The frozen figures: 0 changes in base layers, pins, pin order, outline,
ports, TopVia1, TopMetal1, TopVia2 and TopMetal2; 0 cells moved or
resized; 16 cells added and 16 removed, which are the 16 spare flops under
their new names; 136 nets rerouted. Read with every layer frozen, Metal1 to
Metal5 and Via1 to Via4 change (Metal5 and Via4 by 10 removed shapes each).

The project's own checks on the changed top::

    PASS scan_shift piautos_roc: 16 chains, 15753 flops, each passes 256 bits in exactly its length
    PASS reset_sim piautos_roc: no control output unknown in 200 core cycles after reset
    PASS tm2_spacing piautos_roc.gds: piautos_roc, 464 TopMetal2 shapes, 26 wider than 5 um, 0 edge pairs closer than 5 um over a run of more than 50 um
    PASS spare_used: 39 spares in use in 11 groups, 0 wrong
    check_spares piautos_roc 12_lock_filter: 0 failed
    PASS flat_timing func slow: 4 slices flat, setup 0.156 ns, hold 0.212 ns, boundary agrees with the views within 0.020 ns
    PASS flat_timing func fast: 4 slices flat, setup 2.350 ns, hold 0.054 ns, boundary agrees with the views within 0.020 ns
    PASS flat_timing shift slow: 4 slices flat, setup 1.744 ns, hold 0.212 ns, boundary agrees with the views within 0.020 ns
    PASS flat_timing shift fast: 4 slices flat, setup 5.269 ns, hold 0.054 ns, boundary agrees with the views within 0.020 ns
    link slack: 16 links, 0 beyond the reach budget

The slice's checks pass as in R26 but for its net-delay figure (8.6%, 21
nets beyond 25%), and every bad case, the new one for a used spare left off
the ECO's list included, was rejected for its reason. The checks step ends
with status 2 for the slice's net-delay figure alone. The top's net-delay
figure is release 1.1's (R26) and is not read again on the ECO.

The hand-off: the slice's 11 views equal release 1.1's; of the top's, the
GDS, Liberty, netlists, SPEF and SDC change, and the LEF (compared pin by
pin with the ECO's abstract) and the scan chain list do not. The 1,129 pins
of the changed top equal release 1.1's.

The proofs (863 s): the three mutant miters
of R19 passed, the slice input rule held in all 12 testbench runs, the six
filter mutants were each caught and the unmutated copy passed, and ``make
equiv-lock_filter`` proved the ECO netlist equal to the patched RTL, its
certificate accepted::

    PASS eco lock_filter without a mutant: every run passes (106 s)
    PASS eco lock_filter mutant no_filter caught by test=lock_glitch,seed=11 (94 s)
    PASS eco lock_filter mutant wrong_link caught by test=lock_glitch,seed=11/test=random,seed=9 (83 s)

The changed top's DRC with the kit's extra rules ran on a second clone, at
``374593f``, whose extra-rules configuration differs from the released one
only in the netlist path, which DRC does not read, with the ECO's
layout copied in from the project's build folder and no sign-off of the
slice, so that it read the slice and its SRAMs flat. The first run was
stopped after 6,686 s::

    ERROR drc          2 of 3 items passed, 6686 s
            error run: klayout exited with -9: no output; see build/signoff/piautos_roc_lock_filter_extra_rules/drc/extra0.log

The machine had run out of memory with other sign-off and equivalence runs
beside it, and its kernel killed one of the deck's
sessions. The other sessions' reports held no violation, and the GDS
matched the database (no shape missing, no cell differing). The second run,
alone, passed::

    PASS  drc          3 of 3 items passed, 8272 s
            note: density was not checked

No note names a black box, so the slice and its SRAMs were read whole.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R26)
     - release 1.2 (R29)
   * - sign-off setup / hold, top (ns)
     - +0.301 / +0.063
     - +0.306 / +0.063
   * - flat timing, ``func`` setup / hold fast (ns)
     - +0.238 / +0.054
     - +0.156 / +0.054
   * - flow timer after the final stage, setup (ns)
     - +0.225
     - +0.156
   * - IR drop VDD / VSS, top
     - 0.32% / 0.34%
     - 0.32% / 0.34%
   * - power, top with slices (mW)
     - 125.07
     - 125.32
   * - registers, top's own
     - 7,673
     - 7,689
   * - cell area (um2)
     - 973,632
     - 973,632
   * - spares in use, top
     - 0
     - 39 cells in 11 groups (1,119 um2)
   * - mutants caught, all / control (top)
     - 27 of 30 / 17 of 20
     - 28 of 30 / 17 of 20

The worst ``func`` path of the top is now link 6's liveness path from its
filter flop (+0.156 ns by flat timing). Sign-off reads the top through the slice views and its own
extraction, and gives +0.306 ns.
