R16 clean rebuild, whole sign-off and record
============================================

A fresh clone of commit ``6c2daa7`` with an empty build folder: both levels
from synthesis to GDS on 6 threads (524 s), the whole sign-off of each level
with ``--record`` (281 s for the slice, 807 s for the top), then the
project's own checks and their bad cases (about 1 minute). It is ``make
signoff`` with the record written, since the slice (R13) and the top (R14)
had both moved the recorded figures. Both levels pass::

    PASS  drc          3 of 3 items passed, 279 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS link_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 538 s
    PASS  lvs          10 of 10 items passed, 756 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS piautos_roc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The layouts equal those built in the working checkout at the same commit,
figure for figure (stage summaries, extraction, checks). The lock check has
nothing to compare in a clone outside the project's folder, and the record
check compares nothing in a run that writes the record.

.. list-table::
   :header-rows: 1

   * - figure
     - link_slice R12
     - link_slice R16
     - piautos_roc R12
     - piautos_roc R16
   * - setup slack, slow corner (ns)
     - +0.801
     - +0.775
     - +0.211
     - +0.145
   * - hold slack, fast corner (ns)
     - +0.141
     - +0.130
     - +0.104
     - +0.076
   * - IR drop VDD / VSS (bound 1.5% a level)
     - 0.07% / 0.05%
     - 0.068% / 0.071%
     - 0.31% / 0.35%
     - 0.32% / 0.35%
   * - power, workload run, typical corner
     - 19.56 mW
     - 20.14 mW
     - 123.3 mW
     - 127.9 mW
   * - cell area / wire length
     - 217,396 um2 / 0.764 m
     - 218,350 um2 / 0.748 m
     - 917,690 um2
     - 935,673 um2 / 6.79 m
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

Own checks on the rebuilt layouts::

    PASS scan_shift link_slice: 3 chains, 2020 flops, each passes 256 bits in exactly its length
    PASS reset_sim link_slice: no control output unknown in 200 core cycles after reset
    FAIL correlation link_slice: mean net delay error 7.1%, 11 nets beyond 25%, WNS gap 0.132 ns, 0 new failing endpoints
    PASS scan_shift piautos_roc: 16 chains, 15753 flops, each passes 256 bits in exactly its length
    PASS reset_sim piautos_roc: no control output unknown in 200 core cycles after reset
    PASS tm2_spacing piautos_roc.gds: piautos_roc, 465 TopMetal2 shapes, 26 wider than 5 um, 0 edge pairs closer than 5 um over a run of more than 50 um
    FAIL correlation piautos_roc: mean net delay error 9.9%, 63 nets beyond 25%, WNS gap 0.016 ns, 0 new failing endpoints
    PASS flat_timing func: 4 slices flat, setup slow 0.065 ns, hold fast 0.005 ns, hold slow 0.094 ns
    PASS flat_timing shift: 4 slices flat, setup slow 2.196 ns, hold fast 0.005 ns, hold slow 0.094 ns

Every bad case was rejected for its own reason, the mutant proof's among
them (``queue_words_no_reset`` at the slice, NOT-EQUIVALENT).

The net-delay figure is the one miss, at both levels, and stands in
``signoff/pending`` (R13, R14). By the specification's rule the design is
therefore not signed off. Flat timing passes with 5 ps of hold at the fast
corner, against 95 ps in R12. That path is not in sign-off's view-based
timing of the top (hold +0.076 ns), and the top's ECO hold margin of
0.05 ns does not reach it, because the ECO reads the slices through their
views as well.

Not run here: the kit's extra DRC rules on the top, which the whole run
leaves out (``[decks] extra_rules = false``); a DRC-only run with them
started on the same GDS (``make signoff-extra-rules``). Metal density is
checked at neither level, since the GDS carries no fill.
