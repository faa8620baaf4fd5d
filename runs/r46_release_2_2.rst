R46 release 2.2: rule 3's releases and the snapshot bank
=========================================================

Release 2.2 mends two faults of release 2.1's top-level RTL: a rule-3
release could fall on a reserved region that took its start at the same
edge, so that it freed nothing and a later start found no link, and a core
reset cleared the snapshot bank under an APB read. The RTL freezes at
``04b4312``; the slice does not change.

RTL
---

The release decision must leave out the regions that present a start at
the edge, which arrive late in the cycle at the region pins' 2.9 ns input
budget. Written as the release count of release 2.1 with those regions
taken out, synthesis estimated the path at -0.97 ns into the intakes'
ready registers. Three changes brought it to the layout:

- The count of release 2.1 comes from registers, and only the takers
  behind each region enter late, through a threshold network per region
  (``ones_sorted``) whose output at the registered need is the decision.
- The release takes effect through a register of the admission unit
  (``released_q``), which each intake ANDs into its ready and reservation,
  so the late flags cross the strip once and meet no intake register.
- Each region's start flag is one named kit cell (``u_start_flag``), which
  the layout can carry on TopMetal2.

The snapshot bank and the command handshake's core side follow the APB
reset through a synchronizer on ``core_clk``, and the counters take a core
reset that asserts at a clock edge two edges after the synchronized reset
(``counter_reset``), so that a snapshot never copies a counter while it
clears.

Layouts
-------

Each layout of the top was made in the working tree and judged on the
flow's reports:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - placed / after the clock tree / global routes / routed / after ECO
       setup (ns)
     - finding
   * - 1
     - release 2.2's RTL with release 2.1's flow
     - -0.009 / -0.113 / -0.500 / - / -
     - the worst paths run from the west regions' start flags into
       ``released_q``: the admission settles at the east end of the strip,
       and the flags took 1.5 ns of repeaters on the thin layers; stopped
   * - 2
     - far flags driven on TopMetal2 to a second buffer at the loads' mean
       position
     - -0.085 / -0.200 / - / - / -
     - the second buffer was inserted on the wrong side of the first and
       the placer pulled it away; stopped
   * - 3
     - both buffers fixed
     - -2.506 / -2.687 / - / - / -
     - the same insertion fault, the loads now 3.6 mm behind the wrong
       buffer; stopped
   * - 4
     - insertion order mended
     - +0.157 / +0.108 / -0.455 / - / -
     - the hops jogged across the TopMetal2 supply straps: the detailed
       router started from 115,881 violations and had 46,124 TopMetal2
       shorts after its second pass; stopped
   * - 5
     - no hops, a centre fence for the admission and allocator registers
     - -0.714 / -0.916 / - / - / -
     - worse, as the fence of R03 and R22 was; stopped
   * - 6
     - layout 1 again
     - -0.009 / -0.113 / -0.500 / - / -
     - the same figures; stopped
   * - 7
     - hops on free TopMetal2 tracks, both buffers on the track's row and
       clear of the TopMetal1 stripes
     - +0.284 / +0.157 / -0.305 / +0.177 / +0.201
     - clean detailed route; sign-off failed its port-buffer check on
       ``region_sof[11]``, whose buffer the route stage's repair had merged
       into a gate (everything else that ran passed, setup included)
   * - 8
     - every port buffer kept at its first size
     - -0.096 / -0.333 / -0.563 / - / -
     - the input buffers stayed at ``sg13g2_buf_1``; stopped
   * - 9
     - only the 32 valid and start pins' buffers set to ``sg13g2_buf_8``
       and kept
     - -0.019 / +0.054 / -0.367 / +0.112 / +0.039
     - every port behind a buffer

Layout 7's flow took the hops; its one sign-off failure came from repair
on the start flags' paths, which merged a port buffer into a gate. Keeping
every port buffer at its first size (layout 8) cost 0.6 ns; keeping only
the 32 valid and start buffers, at the size repair gives them, left every
port behind a buffer at a lower but positive slack (layout 9). We took
layout 9. Giving the release registers a later clock (about 0.15 ns, to
offset the 5% OCV on the 2.2 ns tree between the port budget's reference
register and these registers) was written and measured on layout 7's
clock tree but not laid out.

The threshold networks and the release register add 2,478 cells to the
top's own logic (39,576 against 37,098 synthesized, sign-off's count), and
the start flags' hops 22 buffers.

Sign-off
--------

The layout of the working tree was signed off first: the slice passed
(SIGNOFF PASS, 30 checks; its DEF and netlist byte-equal to those of a
work tree of release 2.1's commit ``617dda2``, built here from empty), and
the top passed every check but the record, whose figures were release
2.1's. ``signoff run signoff/piautos_roc.toml --record`` then passed
(SIGNOFF PASS, 30 checks) and wrote ``runs/signoff.csv``, committed as
``5041bb0``.

A clean clone of ``5041bb0`` with ``build/`` linked outside it then ran
``make signoff`` from empty. Its final DEF of the top was byte-equal to
layout 9's, and its picture to the working tree's. The slice and the top
passed with the record checked, and the density run and the project's own
checks followed:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off, slice
     - SIGNOFF PASS, 29 checks, +0.741 / +0.126 ns, IR 0.13%
   * - sign-off, top
     - SIGNOFF PASS, 30 checks, +0.039 / +0.052 ns, IR 0.33% / 0.36%,
       128.4 mW
   * - ``make signoff-density``
     - open on the global rows, as listed: slice M2.j 32.0% and TM2.c 0%, top M2.j 30.16%, M3.j 33.64%, M4.j 34.42% (3 of 6 items passed at the top, 3 of 5 in the slice); no Metal2 window under 25%
   * - own checks, both levels and the bad cases
     - all pass but the correlation figures: net delay at both levels (slice 7.1%, 8 nets; top 14.4%, 133 nets) and the top's WNS gap (0.157 ns against 0.150); scan shift through 16 chains and 15,789 flops; spare clocks at the top -132 ps, 127 ps; flat timing +0.039 / +0.051 ns (``func``), views within 0.020 ns; clock-path slew 0.210 ns at worst; strict antenna reading clean at both levels; the synthesized netlists proved equal to the RTL; every bad case fails as it must

The top's worst setup-side check at sign-off (+0.039 ns, slow corner) is
the recovery of the snapshot bank's registers from ``u_apb_core_reset``,
the APB reset synchronized into ``core_clk`` that release 2.2 adds, whose
release reaches the bank's registers behind their clock gates; the worst
data path in ``core_clk`` has +0.099 ns.

``make signoff`` ended after 7,997 s with exit 2, on the two correlation
checks alone (run with ``-k``, every other own check and bad case ran and
passed as it must), as at release 2.1.

The lock check is not applicable in the clone, which has no copy of the
locked limits beside it; ``signoff lock`` in the working checkout passed.
CI ran from a clean clone of ``5041bb0`` with an empty HOME: "7 passed,
0 failed" in 1,942 s, beside the clone's layout, and again from a clean
clone of ``9fc5703`` (the README and record at these figures): "7 passed,
0 failed" in 1,456 s.

Excerpts of the reports:

.. code-block:: text

   SIGNOFF PASS link_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS piautos_roc: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS  slack        48 of 48 items passed, 306 s
   PASS  electrical   19 of 19 items passed, 302 s
   PASS  record       22 of 22 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1005 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS flat_timing func slow: 4 slices flat, setup 0.039 ns, hold 0.235 ns, boundary agrees with the views within 0.020 ns
   PASS spare_clocks piautos_roc func: 200 spare flops on their domain's tree, worst offset -132 ps, worst slew 127 ps
   PASS antenna_strict piautos_roc: no marker in 31 rules; Ant.b at 220, no net counted as protected
   FAIL correlation piautos_roc: mean net delay error 14.4%, 133 nets beyond 25%, WNS gap 0.157 ns, 0 new failing endpoints

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (R45)
     - release 2.2 (R46)
   * - top's own cells, synthesized
     - 37,098
     - 39,576
   * - top setup / hold at sign-off (ns)
     - +0.334 / +0.061
     - +0.039 / +0.052
   * - top placed / post-CTS / routed / after ECO setup in the flow (ns)
     - +0.630 / +0.585 / +0.532 / +0.333
     - -0.019 / +0.054 / +0.112 / +0.039
   * - WNS gap (bound 0.150 ns)
     - 0.047
     - 0.157 (missed)
   * - net delay, top: mean error, nets beyond 25%
     - 15.5%, 177
     - 14.4%, 133
   * - global route entering detailed routing, top
     - 412 tracks
     - 435 tracks
   * - IR drop, top, VDD / VSS
     - 0.33% / 0.36%
     - 0.33% / 0.36%
   * - power, top with slices
     - 128.4 mW
     - 128.4 mW
   * - spare flops at the top: worst offset, worst slew
     - -107 ps, 141 ps
     - -132 ps, 127 ps
   * - mutants caught, top (all / control)
     - 28 of 30 / 17 of 20
     - 28 of 30 / 18 of 20 (26 of 30 by the 12 runs alone)

Not run on release 2.2: the top's extra-rules DRC, the frozen comparison
with release 2.0 and the hand-off views (both need release 2.0 built from
its commit), and the formal mutant miters. The integration notes' top
figures stay release 2.1's.
