R07 slice signed off
====================

Commit ``79aab6e`` (RTL frozen at ``842a4f4``), the slice of R05 with the
testbench of ``b2328d8``. One whole run of ``signoff run
signoff/link_slice.toml`` with ``--record`` passed every check but record,
whose pending row had to be removed once the figures were written. The next
whole run gave the verdict::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (slow, extracted, 5% OCV)
     - +0.811 ns
   * - hold slack (fast)
     - +0.133 ns
   * - synthesized cells
     - 7,282
   * - cell area
     - 219,070 um2
   * - power, workload, typical corner
     - 19.78 mW
   * - IR drop, VDD and VSS
     - 0.07%, 0.06% (limit 1.5%)
   * - wire length
     - 757,610 um

The gate-level runs that failed in R04 pass from every random start, now
that the clock gates open in reset and the testbench gives each reset a
falling edge.
