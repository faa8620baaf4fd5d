R11 wire estimate fitted on the routed top (not adopted)
========================================================

On commit ``8eb90d9``, in a separate checkout and build. The net-delay
figure of R09 missed at the top by its mean (20.8%) as well, with the
estimate 20% low, so we fitted the per-um values on the routed top itself,
as R06 had done on the slice.

The top's netlist entering routing (``10_pre_route`` of R09) was estimated
with 1 ohm/um and 1 fF/um, and each of the 4,891 longest signal nets was
compared with the nominal extraction of ``10_route`` by least squares through
the origin (capacitance against the net's total, resistance against the path
from the driver to the farthest load):

.. list-table::
   :header-rows: 1

   * - figure
     - slice fit (R06, in use)
     - top fit
   * - C per estimated um
     - 0.154 fF
     - 0.204 fF
   * - R to the farthest load per estimated um
     - 0.987 ohm
     - 1.228 ohm

The strip's long nets are crowded and detoured, hence the larger values. The
top's session then replaced the signal wire values with its own fit after
reading the technology set-up, and the top was laid out again from its
floorplan, first with the clock tree margin of R09 and then with the 0.15 ns
that the first try lost from the tree to routing:

.. list-table::
   :header-rows: 1

   * - figure
     - R09 (slice fit, margin 0.35)
     - top fit, margin 0.35
     - top fit, margin 0.15
   * - setup WNS placed / clock tree / routed / ECO (ns)
     - 0.571 / 0.575 / 0.355 / 0.176
     - 0.121 / 0.272 / 0.122 / 0.029
     - 0.121 / 0.151 / 0.172 / 0.013
   * - net delay, mean error (bound 10%)
     - 20.8%
     - 9.5%
     - 10.6%
   * - nets beyond 25% (bound 0)
     - 324
     - 49
     - 78
   * - WNS gap (bound 0.150 ns)
     - 0.130 ns
     - 0.200 ns
     - 0.171 ns

The top's own fit brings the mean error to the bound and cuts the nets beyond
25% by a factor of four to seven. It does not clear the second bound, and
the WNS figure then misses instead, because the clock tree stage's estimate
of the crowded strip turns pessimistic while the routed result moves by
0.05 ns between two layouts of the same netlist. The layouts also came out
slower: placement repaired the strip's nets against the larger values and
ended 0.45 ns below R09, and after the ECO only 0.013 to 0.029 ns of setup
slack remained in the flow's extraction, against 0.176 ns.

We kept R09, which sign-off passed (R10). The net-delay figure stays in
``signoff/pending``. This is the fourth estimate tried, after the slice fit
(R06), the netlist entering routing and the router's forecast from the
extraction rules (R09).
