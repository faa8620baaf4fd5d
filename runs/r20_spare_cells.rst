R20 spare cells
===============

Spare-cell groups in the base layers of both levels, so that a late fix on
the stitched sensor can be made in metal alone (Layout flow, Spare cells).
The place stage of each level creates them right after the timing-driven
global placement, by ``flow/common/spares.tcl``, with a reach of 180 um in
the slice and 145 um over the top's strip. Both levels were then rebuilt
from their place stage to GDS in the working checkout, with 4 threads,
the top from its floorplan because the slice's views changed::

    spares: 26 groups of 12 cells, 312 cells, 5142 um2; rows 139.9 um apart, groups 305.0 um apart along a row; 25 on the grid, 6 in its gaps, 5 taken out, 0.0 um of free rows out of reach
    spares: 98 groups of 12 cells, 1176 cells, 19381 um2; rows 117.7 um apart, groups 237.8 um apart along a row; 88 on the grid, 10 in its gaps, 0 taken out, 0.0 um of free rows out of reach

Counts on the final databases (``make spare-count``):

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - spare area
     - share of the level's cells, area
   * - ``link_slice``
     - 26
     - 312
     - 5,142 um2
     - 2.7%, 2.3%
   * - ``piautos_roc``, own logic
     - 98
     - 1,176
     - 19,381 um2
     - 2.1%, 2.1%
   * - die, top and 4 slices
     - 202
     - 2,424
     - 39,949 um2
     -

By master, per level (slice / top): ``sg13g2_dfrbp_1`` 52 / 196,
``sg13g2_inv_2`` 52 / 196, ``sg13g2_tielo`` 78 / 294, and 26 / 98 each of
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_a22oi_1`` and ``sg13g2_buf_2``.

Where the groups go
-------------------

The first attempt created the groups before the timing-driven global
placement, fixed in place, so that the placer would work round them. The
top then placed at -0.535 ns (against +0.361 ns before), on long wires into
region 14's ready register. Created after that placement instead, the
groups leave the global placement as it was, and only the legalizer moves
logic off their sites. The slice then placed at +1.043 ns against +1.044 ns.

On the grid alone, groups moved off their points (over an SRAM in the
slice, to a fence's edge at the top) left free rows out of reach, and a
sampled cover of those rows left three of the top's cells up to 2.2 um
beyond the reach. The cover is now computed exactly on each row's free
stretches, with a pass that adds groups in the gaps and one that takes out
groups that only duplicate others.

The first complete build named each tie net after its tie cell
(``spare_0_tie0``). The placement, routing, LVS and timing checks of the
slice passed on it, but sign-off's logic checks stopped at reading the
final netlist::

    ERROR equiv        0 of 1 items passed, 4 s
            error run: yosys exited with 1: .../final.v:51367: ERROR: Cannot add cell `\spare_0_tie0' because a signal with the same name was already created at .../final.v:11297.7-11297.19!

A net and a cell may not share a name in Verilog, so this was the flow's
fault, not the sign-off command's. The tie nets are now named
``spare_<group>_low<n>``, and both levels were built again.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (R16)
     - R20
   * - slice, placed setup WNS (ns)
     - +1.044
     - +1.043
   * - slice, flow ``11_eco`` setup / hold (ns)
     - +0.741 / +0.115
     - +0.772 / +0.136
   * - slice, sign-off setup / hold (ns)
     - +0.775 / +0.130
     - +0.813 / +0.148
   * - slice, cell area in the flow
     - 218,350 um2
     - 222,601 um2
   * - top, placed setup WNS (ns)
     - +0.361
     - -0.122, one endpoint
   * - top, flow ``9_cts`` / ``10_route`` setup (ns)
     - +0.264 / +0.148
     - +0.254 / +0.308
   * - top, flow ``11_eco`` setup / hold (ns)
     - +0.147 / +0.079
     - +0.308 / +0.072
   * - top, sign-off setup / hold (ns)
     - +0.145 / +0.076
     - +0.490 / +0.099
   * - top, cell area in the flow
     - 935,673 um2
     - 961,320 um2
   * - router and antenna violations, both levels
     - 0
     - 0

The top's placed WNS comes from the place stage's repair, which stopped one
endpoint short (``g_intake[14].u_intake.reserved_q``, two and-or gates
driving 0.07 and 0.10 pF). It stays inside the README's bound of -0.36 ns,
and the clock tree stage closes it. Over the five placements of this run
made after the global placement, which differed only in the groups' places
or names, the top's placed WNS ranged from -0.122 to +0.569 ns, so the
figure follows small changes of the legal placement more than the spares'
area.

The project's flow figures moved with the layouts:

.. list-table::
   :header-rows: 1

   * - figure (bound)
     - slice R16
     - slice R20
     - top R16
     - top R20
   * - net delay, mean error (10%)
     - 7.1%
     - 7.6%
     - 9.9%
     - 9.6%
   * - nets beyond 25% (0)
     - 11
     - 17
     - 63
     - 52
   * - WNS gap, post-CTS less margin against routed (0.150 ns)
     - 0.132
     - 0.128
     - 0.016
     - 0.153, MISSED
   * - flat timing, func setup / hold fast (ns)
     -
     -
     - +0.065 / +0.005
     - +0.308 / +0.088
   * - flat timing, shift hold fast (ns)
     -
     -
     - +0.005
     - +0.020

The top's WNS gap now misses its bound by 3 ps, on the safe side: the
routed design (+0.308 ns) is better than the tree stage foretold (+0.254 ns
less its 0.100 ns margin). The net-delay figure still misses at both levels
on its second bound, as ``signoff/pending`` lists, and its figures there
are those of R16.

Sign-off, each group in its own folder under ``build/signoff/``:

.. list-table::
   :header-rows: 1

   * - groups
     - slice
     - top
   * - ``slack,electrical``
     - PASS (``spares_slice``)
     - PASS (``spares_top``)
   * - ``structure,equiv,rtl,crossings``
     - PASS (``spares_slice_logic``)
     - PASS (``spares_top_logic``)
   * - ``clocks,constrained,parasitics``
     - PASS (``spares_slice_clocks``)
     - PASS (``spares_top_clocks``)
   * - ``placement,routing,antenna,lvs`` (top: with ``grid``)
     - PASS (``spares_slice_layout``)
     - placement, grid, routing, antenna PASS; lvs ERROR, see below (``spares_top_layout``)
   * - ``grid,drc``
     - PASS (``spares_slice_drc``)
     - not run
   * - ``--early`` on the placed DEF
     - PASS (``spares_early_slice``)
     - PASS (``spares_early_top``)

The top's LVS compared the whole top (156,463 instances, 56,885 nets and
1,129 ports, no open, no short) and passed 10 of its 11 items. The eleventh
stands as an error until the slice has passed a whole run on its new GDS,
which this run did not make::

    ERROR lvs          10 of 11 items passed, 569 s
            error inside/link_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The slice's own LVS passes on that GDS (``spares_slice_layout``, 10 of 10
items).

The sign-off command named no spare in any of these runs and needed no entry
for them. The clock and constraint checks pass with the unclocked spare flops
in, and the equivalence and RTL checks compare only what reaches an output.

Own checks on the final databases: the spare check passes at both levels
(every group whole, inputs on their own tie cells, outputs open, no scan
input, dont_touch on the 260 / 980 gates and tie cells and on none of the
52 / 196 flops, every group at its place, farthest cell 179.9 um and
144.4 um from a whole group), and its bad case is rejected on all six
items. The scan shift passes at both levels (3 chains and 2,020 flops; 16
chains and 15,753 flops), the floorplan check passes at both levels and
finds 52 and 196 spare flops outside the chains and no other, its bad case is
still rejected, and the equivalence checker proves the slice's placed
netlist equal to the RTL (EQUIVALENT, exit 0).

Not run: the whole sign-off of either level, the top's DRC, gatesim,
power and IR drop, the four-state reset run (on the RTL, which the spares do
not change) and the hand-off views. The record check of a whole run will
find the slack figures of ``runs/signoff.csv`` more than 2% away, since both
levels moved, so the next whole run must write the record again. The pictures
in ``doc/images`` were drawn again from these layouts.
