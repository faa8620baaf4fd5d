R05 testbench figures and the slice rebuilt with gates open in reset
=====================================================================

Commit ``37c80ff``. The testbench ran at both levels with mutants
(``make bench``, 5 minutes on 15 cores), and the slice was rebuilt from
synthesis to its final views (``make final-link_slice``, about 4 minutes)
after the clock gates were opened in reset.

Testbench figures, the same at both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - ``link_words_per_kcycle``
     - at least 3,960
     - 4,000.0
   * - ``hit_words_per_kcycle``
     - at least 3,900
     - 3,922.0
   * - ``degraded_link_words_per_kcycle``
     - at least 2,970
     - 3,000.0
   * - ``degraded_hit_words_per_kcycle``
     - at least 2,920
     - 2,941.5
   * - ``first_symbol_latency_cycles``
     - at most 12
     - 9
   * - ``backbone_latency_cycles``
     - exactly 2
     - 2

The payload ceiling with 64-word frames is 16 x 256 / 261 / 4 = 3.923 words
per cycle, so the workload reaches it. Mutants: the slice level catches 29 of
30 and 18 of 20 in control logic. The top level catches 24 of 30 (85% needed),
so the mutants check fails there. Most survivors are lost resets of registers
that a reset in mid-traffic does not happen to catch set, and two are in the
round-robin order. They go to better tests.

Slice rebuilt:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (fast)
     - utilization
   * - placed
     - +0.618
     - -0.267
     - 55.4%
   * - clock tree
     - +0.773
     - +0.100
     - 60.8%
   * - final (hold ECO)
     - +0.769
     - +0.125
     - 62.2%
