Layout flow
===========

Both levels are laid out by the same sequence of stages, each a session of
its own that reads the database of the stage before and saves its own
(``build/flow/LEVEL/STAGE.odb`` and ``.def``). A stage is run again only when
the content of one of its inputs changes. The slice is laid out first, and
its routed views (LEF, and Liberty for the slow and fast corners, each corner
written in a session of its own) are what the top reads from its floorplan
on. Floorplan, grid, pins, scan and placement are in the Floorplan note;
wire values and stage margins in the Technology set-up note.

.. list-table::
   :header-rows: 1

   * - stage
     - slice
     - top
   * - ``1_floorplan`` to ``7_place``
     - outline, SRAMs, grid, pins, scan swap, placement, chains, spares,
       input buffers
     - outline, slices, grid, pins, fences, placement, chains
   * - ``8_global_route``
     - trial global route, for the outline
     - trial global route and strip track count
   * - ``9_cts``
     - clock tree, repair behind it
     - clock trees, slice clock pads, repair behind them
   * - ``9_shift``
     -
     - hold under the shift constraints
   * - ``10_route``
     - global route, repair, antennas, fill, detailed route
     - the same, with edge diodes and TopMetal2 over the slices
   * - ``11_eco`` (top: ``11_shift``, ``11_eco``)
     - setup and hold on extracted wires
     - hold under shift, then setup and hold under func
   * - GDS
     - streamed with the kit's cells and the SRAM
     - streamed with the slice's GDS merged in

Port buffers
------------

Every port of both levels but the clocks meets one buffer, so that the
outside sees a single cell's pin. The top places its buffers before the
fences, the slice after the spare cells (``buffer_ports``). In the slice
the output buffers went in first, at the clock tree stage, and the inputs
fed their loads straight until R25. A slice input then carried the whole
wire behind it, up to 0.236 pF on ``scan_in[2]`` (R24), which the slice's
timing view lumps into the pin's capacitance, so the top's driver read
slower through the view than flat and hold read up to 133 ps better. With
a buffer beside each input the largest timed pin load is 0.051 pF, and the
views agree with flat timing within 1.2 ps (R26). ``test_mode`` is constant
in every mode and keeps its four clock-gate loads (0.24 pF).

Transition limits and constant nets
-----------------------------------

The constraints hold every signal net to 1.0 ns of transition and every
clock path to 0.23 ns (Constraints note), and every repair of the flow
reads them. The clock-path limit applies behind the tree, where the clocks
are propagated, so the top's clock tree stage gives the builder 90% of it
before the tree is built, which leaves room for the routed wires.

A tie cell's net carries a constant, so the flow's timer gives the buffers
and inverters behind it no slew and repair never sizes them, while
sign-off's electrical check reads them. After the place stage's repair,
``flow/common/constant_nets.tcl`` ties every load behind such a chain to a
tie cell of its own beside it and removes the chain. Every repair also reads
``scan_en`` and ``test_mode`` as switching nets, although the functional
constraints hold them at 0, so that they get the buffers that shift needs.
The slice ties its registers without a reset in groups of at most eight
before the timing-driven placement, which would otherwise have buffered the
one tie net of 1,056 reset pins into a tree of 290 buffers through queue
0's corners (R32).

Clock trees
-----------

The kit's Liberty limits fanout to 8, which holds on clock nets too, so
every leaf buffer drives at most 8 sinks. The trees are built with a skew
bound of 0.15 ns, because the port budgets count from the mean clock
arrival and the builder would otherwise trade skew for slack at the port
registers. Clock buffers come from the clock cell list of the technology
set-up, which bars them everywhere else.

In the slice, the four SRAMs' clock pins hang on the register tree and are
balanced with the registers that feed them. Their arrivals at the slow
corner lie between 1.24 and 1.29 ns, against 1.27 to 1.35 ns at their
feeding registers.

At the top, ``core_clk`` enters at the centre of the north edge and runs
along the strip to the top's registers and the four slice clock pins. The
builder counts the latency that the slice views give from the clock pin to
the slices' registers, but it leaves them early at the slow corner and
about level at the fast one (R33: 59 to 118 ps early, slow). A buffer in
front of a slice clock pin adds about twice as much delay at the slow corner
as at the fast one, so no single pad levels both corners. The clock tree
stage therefore measures, for each slice, the mean arrival at its registers
(pin arrival plus the midpoint of the view's latency range) against the top's
own mean at both corners, with no pad and with each of ``sg13g2_buf_1``,
``_2``, ``_4`` and ``_8``, and keeps the choice with the smallest offset at
the worse corner. A larger pad gives a sharper edge at the slice pin, which
shortens the view's latency, so ``sg13g2_buf_8`` adds the least. The stage
writes the offsets, pads and the setup and hold slacks into and out of each
slice to ``reports/9_cts_slice_clocks.txt``, and ``make
slice-clocks-piautos_roc`` writes the same table for both modes on the tree
stage and the final database. What is left after routing comes from the
routed clock wires to each slice, which the tree stage estimates (R33, R37).
``apb_clk`` stays in the west end, where its registers are fenced.

Reset tree
----------

The synchronized core reset reaches about 5,450 sinks at the top: every
register's reset pin, the spare flops' and the four slices' ``core_rst_n``.
It is built after timing-driven placement and after the spare groups, as a
planned tree (``flow/common/reset_tree.tcl``),
which first takes out the buffers that synthesis put on the net. The sinks
are split in halves by location, across the longer side each time, until no
group holds more than eight, which is the kit's fanout limit. Each group gets
an ``sg13g2_buf_4`` at its centre, and the buffers are grouped the same way
with ``sg13g2_buf_8`` until eight or fewer are left for the synchronizer's
bypass mux. The tree's buffers are dont_touch, so that repair cannot chain
them again. Repair may still buffer the tree's long nets for slew. The slice
keeps the reset net that synthesis and repair give it, since its registers
lie within 1 mm of its reset pin.

Left to repair, the net had become chains of up to 20 buffers, and when the
queue-count registers were fenced away from the synchronizer their recovery
missed by 3.2 ns at placement (R14, E18). With the planned tree the worst
recovery slack after the clock tree is about 2 ns at the slow corner (R22).

Routing
-------

Signals route on Metal2 to Metal5 in the slice and on Metal2 to TopMetal2 at
the top, over the slices on TopMetal2 alone. Global routing takes 0.65 of
Metal2's tracks away for pin access, 0.50 of Metal3's and 0.15 above, except
TopMetal2 at the top, which carries no pin (0, R40). Whole global routes
keep to the routing tracks (R40). The
tracks follow the cell grid (0.48 um across the vertical layers and
0.42 um across the horizontal ones). The backbone's hops from the first to
the second stage are routed on TopMetal2 over the slices.

At the top, timing repair on the global routes adds and resizes cells, and
the detailed router then starts from a new global route of the whole
repaired netlist rather than from the incremental update. The top's
repairs may pay up to 20% of area for 1% of the period (the tool's setting
in ``tools/``, applied when a stage opens its database), since its core is
under half used. At the default price the repair on the global routes
stopped 0.12 ns short of its margin on the intake and admission paths of
about 40 gates, and the routed top read -0.032 ns before its ECO. At 20% it
read +0.238 ns, and the global route entered detailed routing with 512
tracks of overflow instead of 1,185 (R25). Neither reaches a
global route without overflow: the release layouts entered detailed routing
with 240 to 1,067 tracks over the adjusted capacity (R14), and the
layouts of R22 with 33 to 1,992, R24 with 1,897 and the released one (R26) with 512. We measured where that overflow comes from (``scripts/routed_usage.py``
on the routed DEF and the route stage's congestion report, R22). In the
routing cells that the global route counts as over capacity, the detailed
router uses up to 82% to 85% of Metal3's tracks and up to 53% of Metal2's,
and routes them without a violation. The global route
allows 50% and 35%. The overflow is therefore the adjustment's, not the
design's. Taking the adjustments from that usage (0.50 on Metal2 and 0.25 on
Metal3) brought the overflow entering detailed routing down to 33 and 83
tracks, but the routes then ran straighter and on fewer cuts than the wire
estimate's per-um values assume, and the net-delay figure missed its mean
bound (11.4% and 12.0%). The flow keeps 0.65 and 0.50, which the estimate
was fitted to, and enters detailed routing with the overflow that this
leaves. The global router also lays most backbone hops along the strip on
Metal3 and Metal5 instead of TopMetal2, even with TopMetal2's adjustment at
0 (R21, R22), and the detailed router does not follow those guides.

Release 2.0 set out to start detailed routing at zero overflow at both
levels. The slice does: after the changes of R32 (placement density 0.70,
four cut columns under its TopMetal1 stripes, keep-outs at queue 0's pin
corners, a whole global route after repair and local tie cells), its route
stage enters detailed routing with no gcell edge over the adjusted capacity
(R37), with a thin margin, since other placer seeds leave up to 4 tracks on
queue 0's west corner.

The top does not, but its largest causes are fixed (R40). The global
route's gcells are 7.2 um squares from the die origin, and the gcell that
holds each margin's last few microns also holds the slice's edge, whose view
blocks every layer up to TopMetal1; a pin there is reached only along the
margin from the strip. In release 2.0 one clock buffer stood there, its
25 um input was globally routed over 560 um, the west stage registers'
clock read 1 ns late on the global routes, and the hold repair put 1,519
cells on the backbone inputs, whose wires took the margin's vertical
tracks. Those strips of both margins are now kept free of cells
(``gcell_size`` in the top's set-up). The top's rails join the TopMetal1
stripes with four cut columns, as the slice's do. TopMetal2 carries no cell
pin, so it has no adjustment; the global router counts one of its 4 um
tracks to a gcell row, where the floorplan lays the backbone's 128 hops on
152 tracks. And the whole global routes keep to the routing tracks, since
the global router otherwise starts again with the upper layers off their
tracks once no edge is short of tracks, and ends with more overflow. The
top then enters detailed routing with 341 tracks over the adjusted
capacity instead of 499, all horizontal in the strip where the gcell edges
cross a TopMetal1 stripe (the via stacks from the rails take two to three
Metal3 and Metal5 tracks there), half of them on edges that a backbone hop
crosses: with one TopMetal2 track to a gcell row the global route lays
about 50 hops along the strip, where the detailed router keeps every hop on
TopMetal2. Feeding each rail at every other stripe took 303 tracks down to
99 on one netlist, but laid out from the floorplan it ended at 350 with
worse timing, and was not adopted (R40). The detailed router closes the
rest without a violation.

The slice view carries no diffusion for the slice's drivers, and the kit's
deck counts the top's wires on the slice's gates more strictly than the
router does. At the top an antenna diode therefore stands beside every slice
input, beside every gate that a slice drives and beside the first gate of
every input port (3,433 on R09). Antenna repair runs after global routing and
once more after detailed routing if the router's check finds any. Fill
cells (never decap cells, which break the kit's rule M1.b) go in after the
wires.

ECO on the routed database
--------------------------

The last violations are fixed on the routed, extracted database by a script
shared by both levels (``flow/common/eco.tcl``, with each level's margins in
``flow/LEVEL/eco.tcl``), which reads the route stage's SPEF for each corner,
repairs, legalizes the new and resized cells only, and routes the touched
nets again. Each round first repairs the transition and load limits on the
extracted wires with 5% of each limit in hand, since the route stage
repairs them on global routes only: R41's top left two pins of a 1,040 um
broadcast wire at 1.003 and 1.001 ns against 1.0 ns, which sign-off
failed. The slice repairs setup and hold in one round. The top runs two
rounds, each in a session of its own, because its functional constraints
hold ``scan_en`` at 0 and hide the shift paths:

- hold under the shift constraints with a margin of 0.06 ns,
- setup and hold under the functional constraints, hold with 0.05 ns.

These margins cover what the slice views hide. Flat timing of the R08 top
read the shift path from ``scan_in[4]`` into slice 0 14 ps worse than the
view did, and one backbone output 6 ps short at the fast corner.

Spare cells
-----------

The segment is placed ten times on the stitched sensor, so a late fix must
be made in metal and vias alone. Both levels therefore carry groups of spare
cells in their base layers, the slice over its whole core and the top over
its strip. A group is 12 cells in one row, 52.3 um long and 197.8 um2:

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - use
   * - ``sg13g2_dfrbp_1``
     - 2
     - flops with reset. Q and Q_N give both polarities without an inverter
   * - ``sg13g2_mux2_1``
     - 1
     - select, or a flop's hold path
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - and-or and or-and with inversion. With one input tied they also
       serve as NAND and NOR gates
   * - ``sg13g2_inv_2``
     - 2
     - inversion, at drive strength 2
   * - ``sg13g2_buf_2``
     - 1
     - drive for the longest wires of a fix
   * - ``sg13g2_tielo``
     - 3
     - tie cells, each holding at most 8 inputs (the fanout limit of the
       constraints)

None of these cells is barred by the technology set-up, which bars
``sg13g2_dfrbp_2``, the clock and delay cells, the tri-state cells and the
clock gates. The script stops if a spare is on that list. Every gate input
and each flop's data input is tied low, so every gate is constant and each
flop holds 0. A spare flop's clock and reset join its domain's nets when
the group is created, before either tree is built (``spare_domains`` in the
level's ``place.tcl``: ``apb_clk`` and the APB reset in the APB fence,
``core_clk`` and the core reset elsewhere), so the tree builder and the
reset tree take it in as a sink, and a fix that uses it adds no branch to a
clock or reset net. Outputs are left open. The gates and tie
cells carry dont_touch. The flops do not, because a dont_touch flop stops the
clock tree builder. Cells are named ``spare_<group>_<cell>`` (for example
``spare_12_mux``), and the nets of tie cell ``tie<n>`` are named
``spare_<group>_low<n>``, since a net may not share a cell's name in
Verilog.

Reach
~~~~~

A metal-only fix cannot add a repeater, so each wire that it adds is driven
either by the cell that it taps or by a spare. Most of these have drive
strength 1, about 4.4 kohm at the slow corner (the slope of rise delay over
load in the kit's Liberty for ``sg13g2_buf_1``, ``sg13g2_inv_1``,
``sg13g2_mux2_1`` and ``sg13g2_dfrbp_1``). A fix runs one wire from its
source to the spare and one from the spare to its load. With both of length
d, they add 2 R c d + r c d^2 at the slow corner. We allow 0.3 ns for this,
about 4% of the 7.142 ns period. The wire values are those of the placement
estimate when the grid was derived (R20), with the capacitance scaled by 1.12
for the slow corner, and the router's detour of 1.08 turns routed length into
Manhattan distance. The slice has since moved to lower values (Technology
set-up, Wires of the slice), which would give a longer reach, so its grid
errs on the near side:

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - wire capacitance, slow (fF/um)
     - 0.173
     - 0.213
   * - wire resistance (ohm/um)
     - 0.99
     - 1.16
   * - delay of both wires per um of d
     - 1.52 ps
     - 1.87 ps
   * - routed d for 0.3 ns
     - 193 um
     - 157 um
   * - reach, Manhattan
     - 179 um, set to 180 um
     - 145 um

The inverting and-or cells rise at 9 to 11 kohm, so at the full reach they
take about twice the budget. A fix that needs one there drives its load
through the group's ``sg13g2_buf_2`` (2.2 kohm). A fix on a path with less
than 0.3 ns of slack needs a nearer group. The top's worst path held
+0.145 ns at sign-off in R16, +0.323 ns in R24 and +0.301 ns in R26.

Grid
~~~~

The points within reach r of a group form a diamond. Diamonds tile the plane
on a staggered grid, with rows r apart and groups 2r apart along a row, every
other row shifted by r. In general every point is within reach when the row
pitch p and the step q along a row meet q/4 + p/2 <= r. We take r as the
reach less half a group (26.2 um), so that all of a group lies within reach.
The first and last rows lie on the south and north edges of the area, the
end groups of a row half a group inside its west and east edges, and both
pitches are rounded down to divide the area evenly:

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - area
     - core, 967.2 x 839.2 um
     - strip, 4,095.4 x 470.6 um
   * - r
     - 153.8 um
     - 118.8 um
   * - rows, pitch
     - 7, 139.9 um
     - 5, 117.7 um
   * - groups along a row, step
     - 4 and 3, 305.0 um
     - 18 and 17, 237.8 um
   * - grid points
     - 25
     - 88

Placement
~~~~~~~~~

The place stage of each level creates the groups (``flow/common/spares.tcl``,
with the reach and area set in the level's ``place.tcl``) right after the
timing-driven global placement. This is after the scan chains are stitched
and before the placement estimate is read and the design repaired, so every
later figure is measured with the spares in. Each group goes by query to the
free stretch of a row nearest its grid point: off every blockage and fixed
cell, and wholly inside one fence or outside all of them. A group in an
intake fence joins it. The SRAM halos and the top's margins and channels
hold no rows, so no spare can stand there. The groups are FIRM, so the
legalizer places the logic round them and no later stage moves them. A row
belongs to the area when its centre lies in it, as the spare check counts a
cell by its centre. The top's lowest strip row starts 1.86 um below the
area, and until R25 it was left out, so a repair buffer placed there lay
145.5 um from a group, beyond the reach.

Grid points over an SRAM, and groups moved off their points, leave free
rows out of reach. A second pass therefore adds a group, among places tried
every 10 um, where it brings the most free length within reach of the first
stretch still out of reach, until none is. A third pass takes out every
group whose free length lies within reach of other groups, the groups moved
furthest from their points first. Each level's groups, their points and
places, the reach and the area are written to
``build/flow/LEVEL/spares.txt``, which the spare check reads.

.. list-table::
   :header-rows: 1

   * - level
     - groups (grid, gaps, taken out)
     - cells
     - area
     - share of the level's cells, area
     - farthest cell from a whole group
   * - ``link_slice``
     - 26 (25, 6, 5)
     - 312
     - 5,142 um2
     - 2.7%, 2.3%
     - 179.9 um, reach 180 um
   * - ``piautos_roc``, own logic
     - 98 (88, 10, 0)
     - 1,176
     - 19,381 um2
     - 2.1%, 2.1%
     - 144.4 um, reach 145 um
   * - die, top and 4 slices
     - 202
     - 2,424
     - 39,949 um2
     -
     -

The shares count against each level's final cells, tree and repair cells
included, fill and antenna cells not (run R20). The synthesized cell counts of the README stay as
they are, because the spares are added after synthesis. ``make spare-count``
prints the counts of both levels from the final databases.

Through the flow and in a fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final databases of R20 every spare stands where the place stage put
it, with its master and its connections. Repair, the clock tree builder and
the ECO rounds left them alone. The flow has no buffer removal of its own.
Repair removes buffers on timing paths (2,138 in the top's place stage), and
the spare buffers are dont_touch and on no path. The spare flops drive
nothing, so repair leaves them alone, and the tree builder balances their
clock pins with the registers near them.

The spare flops are plain ``sg13g2_dfrbp_1``, created after stitching, so
they have no scan input, are on no chain and are not in ``scan_chains.txt``.
The floorplan check allows no other flop outside the chains, and the scan
shift simulation reads only the listed chains.

A fix lifts a spare's inputs off the tie net and joins them and its output to
the logic. A spare flop already has its clock and reset. ``make
check-spare-clocks-LEVEL`` reads each spare flop's clock arrival and
clock-pin slew at both corners and in both modes against the registers
within 50 um of it, and fails a spare with no clock, a tied reset, an
arrival more than 150 ps (the trees' skew bound) from its neighbours' mean
or a slew over 150 ps. The equivalence checker proves the slice's placed
netlist, spares included, equal to the RTL, since the spares drive nothing.

The groups stand on a fixed grid, so the tree builder's clusters can put a
spare flop at the far end of a leaf driven by an ``sg13g2_buf_2``, or on the
free-running tree among registers behind a clock gate, which arrive later.
On the first layouts of release 2.1 that left seven spares at 150 to 164 ps
of clock-pin slew, and on another six spares 152 to 170 ps ahead of their
neighbours (R45). The top's clock tree stage therefore treats the spares
after the tree is built, on the placement estimate, which read within
10 ps of the routed figures. A spare always stays on the free-running tree,
so that a fix can use it in any branch:

- a spare more than 80 ps from its neighbours' mean moves to the
  free-running leaf nearest that mean with room under the fanout limit,
- a group's spares still more than 80 ps early get one ``sg13g2_buf_2`` of
  their own in front of their clock pins,
- a leaf whose spare reads over 130 ps of slew gets the next larger buffer
  of its family until it does not.

In R45 this moved one spare, put 29 spares of 18 groups behind 20 buffers
of their own and upsized 16 buffers, and the spare clock check reads at worst
-107 ps and 141 ps.

The first such fix was the lock filter of release 1.2, made on the top's
release 1.1 layout with 39 spares of 11 groups. Every leaf of the tree
near it then drove eight registers and its spare flops had no clock, so its
flops took their clock one level up and moved 32 registers by up to 140 ps
(ECO note). Clocked spares are the answer of release 2.0. They cost 59 clock
buffers and 4% more clock wire in each slice and 42 buffers and 8% more
clock wire at the top, and about 1 mW of the spare flops' own clock-pin
power at the top and 0.25 mW in each slice, against a top clock network of
about 23 mW at the typical corner (R33).

Results
-------

Run R09, flow extraction (setup slow, hold fast, ns):

.. list-table::
   :header-rows: 1

   * - stage
     - slice setup
     - slice hold
     - top setup
     - top hold
   * - ``9_cts``
     - +0.780
     - +0.100
     - +0.575
     - +0.050
   * - ``10_route``
     - +0.774
     - +0.082
     - +0.355
     - +0.051
   * - ``11_eco``
     - +0.774
     - +0.125
     - +0.176
     - +0.062

The slice's ECO added 344 hold cells, the top's 1,032 in the shift round and
391 in the functional one. Both routed with no router or antenna violation.
The top's setup slack after its ECO is set by scan data paths, which carry
the shift round's hold cells and which the functional constraints time at
the full period. Sign-off read +0.801 and +0.141 ns for the slice, and
+0.211 and +0.104 ns for the top (R10).
