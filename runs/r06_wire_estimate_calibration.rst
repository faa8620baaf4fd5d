R06 wire estimate calibrated from the routed slice
==================================================

The net-delay flow figure missed at both levels on R05 and the first routed
top: on the slice the mean error of the 1,000 longest nets was 8.1% with 47
nets beyond 25%, on the top 12.1% with 106 beyond. The placement estimate
used one per-unit R and C (0.44 ohm/um, 0.180 fF/um), taken as the mean of
Metal2 and Metal3 with no vias. Against the slice's extraction its wire delay
came out about 45% low and its capacitance about 17% high, so driver delays
were estimated high and wire delays low.

We measured the routed slice of R05 (estimate from the clock-tree stage,
nominal SPEF of the routed stage) and fitted, by least squares through the
origin over the 1,200 longest unchanged signal nets and the 301 clock leaf
nets, the per-unit values that an estimate from placement should use. The
fit is built into the technology set-up from the kit's per-layer R and C and
four measured constants (layer mix, detour, neighbour occupancy, vias per
um):

.. list-table::
   :header-rows: 1

   * - figure
     - signal nets
     - clock leaf nets
   * - Metal2 / 3 / 4 / 5 share of routed length
     - 0.10 / 0.23 / 0.27 / 0.39
     - 0.39 / 0.47 / 0.11 / 0.02
   * - routed length per estimated um
     - 1.08
     - 1.10
   * - C per estimated um
     - 0.154 fF
     - 0.150 fF
   * - R to the farthest load per estimated um
     - 0.988 ohm
     - 1.28 ohm
   * - vias per um on the path
     - 0.0256
     - 0.0397

One net checks the R model: ``net3788`` has 804 um of wire and 6 vias, which
gives 474 ohm, as extracted.

.. list-table::
   :header-rows: 1

   * - figure (slice)
     - before
     - after
   * - wire estimate, signal
     - 0.44 ohm/um, 0.180 fF/um
     - 0.987 ohm/um, 0.154 fF/um
   * - net delay, mean error
     - 8.1%
     - 7.1%
   * - nets beyond 25%
     - 47
     - 22
   * - post-CTS WNS
     - +0.773 ns
     - +0.733 ns
   * - routed WNS (final)
     - +0.769 ns
     - +0.748 ns

The remaining 22 nets are long straight Metal5 runs, estimated high, and
nets that the router detours up to 1.8 times their estimated length,
estimated low. Even each net's own routed length leaves its extracted C 17%
from any single per-unit value on average, so per-unit values alone cannot
clear the 25% bound. It stays open in ``signoff/pending``.

With the estimate now within 17 ps of the routed WNS on the slice, the 0.15 ns
clock-tree setup margin made the post-CTS figure read 0.167 ns below the
routed one, over the 150 ps bound. On the first routed top the routed WNS
fell 0.154 ns below post-CTS. A margin between 0.004 and 0.132 ns would meet
the bound at both levels with the new estimate.

The calibration was run in a separate build folder and is not in the flow of
this landing. Adopting it rebuilds both levels from synthesis, and the top's
routed database was still being closed. With the flow as it stands the WNS
figure holds at both levels (slice 0.145 ns, top 0.095 ns, both within
150 ps) and the net-delay figure misses. The calibration, with a 0.10 ns
clock-tree setup margin, is the next change to the technology set-up.
