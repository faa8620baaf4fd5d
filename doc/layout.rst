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
     - outline, SRAMs, grid, pins, scan swap, placement, chains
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
the slices' registers (about 1.30 ns slow). It leaves the slices about
0.12 ns early, so one ``sg13g2_buf_2`` stands in front of each slice clock
pin to bring them level with the top's mean arrival of 2.43 ns. ``apb_clk``
stays in the west end, where its registers are fenced.

Routing
-------

Signals route on Metal2 to Metal5 in the slice and on Metal2 to TopMetal2 at
the top, over the slices on TopMetal2 alone. Global routing takes 0.65 of
Metal2's tracks away for pin access, 0.50 of Metal3's and 0.15 above. The
tracks follow the cell grid (0.48 um across the vertical layers and
0.42 um across the horizontal ones). The backbone's hops from the first to
the second stage are routed on TopMetal2 over the slices.

At the top, timing repair on the global routes adds and resizes cells, and
the detailed router then starts from a new global route of the whole
repaired netlist rather than from the incremental update. Neither reaches a
global route without overflow. Run R14 entered detailed routing with 240 to
1,067 tracks over the adjusted capacity, all on gcell edges that still had
free tracks, and the router closed with no violations. The global router
also lays some of the backbone hops along the foot of the strip, where the
detailed router does not follow it, so those guides hold strip tracks that
stay empty (Runs, R14).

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
nets again. The slice repairs setup and hold in one round. The top runs two
rounds, each in a session of its own, because its functional constraints
hold ``scan_en`` at 0 and hide the shift paths:

- hold under the shift constraints with a margin of 0.06 ns,
- setup and hold under the functional constraints, hold with 0.05 ns.

These margins cover what the slice views hide. Flat timing of the R08 top
read the shift path from ``scan_in[4]`` into slice 0 14 ps worse than the
view did, and one backbone output 6 ps short at the fast corner.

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
