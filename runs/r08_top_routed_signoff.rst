R08 top placed by data flow, routed, and its first whole sign-off
=================================================================

Commit ``143b38e`` (RTL frozen at ``842a4f4``), on the slice of R07.

Placement
---------

Each region's intake data path (port buffers, skid entries, request and
broadcast registers, last frame ID, about 350 cells) is fenced under its own
pins, the ``apb_clk`` registers at the west end and each link's port buffers
under its pins. On one netlist of 36,622 cells:

.. list-table::
   :header-rows: 1

   * - figure
     - no fences
     - fences
   * - nets across the busiest strip column
     - 1,646 (71.4%)
     - 1,440 (62.4%)
   * - global-route overflow
     - 4,592
     - 1,940
   * - WNS at placement, ideal clocks
     - +0.242 ns
     - -0.525 ns
   * - WNS at global route
     - -0.227 ns
     - -1.110 ns

The wiring improves but the estimated slack gets worse, because the worst
paths run from one intake through admission to another region's ready and
pointer registers, and the fences pull their ends apart. Behind the clock tree
the same design reads +0.402 ns, so we kept the fences. A fence for the
admission and allocator logic at the centre overflowed by 39,403 and was
dropped. A 420 um strip overflowed by 5,183, so the outline stands.

Clock tree and routing
----------------------

``core_clk`` reaches the top's registers at 2.30 ns on average (slow) and the
slices' clock pins at 0.98 to 1.06 ns, each behind one buffer so that with
their own 1.30 ns they meet the top's average. Routing on Metal2 to TopMetal2,
over the slices on TopMetal2 only, left no router and no antenna violation,
with 3,433 antenna diodes at the slices' edges and the input ports.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (fast)
     - utilization
   * - clock tree
     - +0.402
     - +0.050
     - 44.1%
   * - routed, flow extraction
     - +0.061
     - +0.039
     - 46.7%

Sign-off
--------

``signoff run signoff/piautos_roc.toml --record``, excerpt::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed     (lines 99.85%, branches 98.4%)
    PASS  mutants      2 of 2 items passed     (27 of 30, control 17 of 20)
    PASS  gatesim      24 of 24 items passed
    PASS  equiv, rtl, crossings, structure, electrical, clocks, power, ir
    OPEN  slack        47 of 48 items passed   (hold/shift/fast_1p32V_m40C -0.004 ns)
    FAIL  lvs          9 of 10 items passed    (gds/macros: link_slice)

The one hold miss is a shift path from ``scan_in[4]`` into slice 0's first
chain, 4 ps short at the fast corner after routing took 54 ps from it. It is
for the next ECO round on the routed database.

LVS found the slice in the top's GDS unlike its own GDS. The merge script
re-pointed the instances of shared via cells through a copy of each instance,
so deleting the duplicate cells dropped 67 of the slice's 73 child cells. The
script now changes the instances in place, and the slice in the merged GDS
equals its own GDS on every layer (commit ``18e1d12``). Both levels were
then rebuilt to GDS from a clean checkout of ``3ee0e18`` in 10 minutes on
6 threads, with the same slack figures to the picosecond, and an LVS-only
run on that top GDS passed ``gds/macros`` and every other item that does not
need the slice's own sign-off run in the same build folder. The top's DRC
had not finished when this record was written.

Own checks on the routed top
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 16 chains, 15,753 flops
     - pass
   * - TopMetal2 spacing (TM2.bR), 466 shapes, 26 wider than 5 um
     - pass
   * - flat timing, func
     - setup +0.008 ns, hold -0.006 ns (fast): fail
   * - flat timing, shift
     - setup +3.374 ns, hold -0.018 ns (fast): fail
   * - net delay, 1,000 longest nets
     - only 457 survive routing unchanged: cannot be judged
   * - post-CTS WNS with margin against routed WNS
     - 0.191 ns apart, bound 0.150 ns: fail
