Integration notes
=================

The stitched sensor carries ten Piautos-ROC segments in a row under its pixel
matrix. Each segment is one hard block, ``piautos_roc``, with four copies of
the hardened ``link_slice`` inside it. Segments abut west to east, and the
only signals that pass from one segment to the next are the 128-bit backbone
and the supply straps. Everything else connects to the matrix above (north)
or to the serializers below (south).

Release 2.2 mends two faults of release 2.1's top-level RTL, frozen at
commit ``04b4312`` (plan, RTL freeze): rule 3's releases now fall only on
regions that take no start, and a core reset leaves the snapshot bank and
the command handshake as they are (Resets and start-up, below). The top is
laid out anew with release 2.1's outline, pin order and supply straps, and
the start flags of the far regions ride TopMetal2 tracks over the strip
(floorplan note). The ports, their order and their meaning do not change.
The slice is release 2.0's: its DEF and netlist are byte-equal to those of
release 2.1 (R46), and its figures of R42 and R45 hold.

The top's figures in these notes are release 2.2's layout's, from run
R46, the clean rebuild of both levels from commit ``5041bb0`` with the
whole sign-off of each level, the project's own checks and the density
run, unless a table or sentence names another run. The slice clock
arrivals on the final database were read on R46's database after the run,
with the procedure of ``make slice-clocks-piautos_roc``, and the Metal2
windows of the top row with our own count on R46's filled GDS. The
hand-off views, the frozen comparison with release 2.0, the extra-rules
DRC and the mutant miters ran on R46's layout and RTL afterwards, in run
R47. Release 2.1's figures (R45) and release 2.0's (R42) are given
where the comparison helps or the change matters to the chip, and are
named as such. Figures that no later run read again are release 1.1's
(R26) and say so. The arc-by-arc comparison of the views stays from R18,
and the equivalence proofs of five surviving mutants from R15, because
``make signoff`` does not run them. Releases 1.1, 1.2 and 2.0 are built
from their own commits by ``make release-1.1``, ``make release-1.2`` and
``make release-2.0`` (R39, R44; release 2.0 again in R47).

Outline and orientation
-----------------------

.. csv-table::
   :header: item, value

   die, "4,104.96 x 1,368.36 um, placed R0 only"
   segment pitch, "4,104.96 um, segments abut with no gap"
   north edge, "faces the matrix, region 0 at the west end"
   south edge, "faces the serializers, link 0 at the west end"
   west and east edges, "backbone in at the west, out at the east, supply straps at both"
   slices inside, "``u_slice0`` to ``u_slice3``, west to east along the south, 976.80 x 846.72 um each"
   own logic, "the strip along the north edge, 484.42 um high"

Every segment must be placed R0. A mirrored segment would put its backbone
input on the east edge and reverse the region and link order.

Pins
----

Each signal port has one pin on the die edge. The orders below run from west
to east on the north and south edges and from south to north on the west
edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer, pin size
     - ports
     - order and place
   * - north
     - Metal4, 0.20 x 0.72 um
     - ``region_data``, ``region_valid``, ``region_sof``, ``region_eof``,
       ``region_ready``
     - region r's 36 pins over the r-th sixteenth of the edge (256.56 um),
       data bits 32r to 32r+31, then valid, sof, eof, ready, about 7 um apart
       (region 0 from x = 6.24 to 250.56 um)
   * - north
     - Metal4, 0.20 x 0.72 um
     - ``core_rst_n``, ``core_clk``
     - at the centre, x = 2,048.64 and 2,056.32 um
   * - south
     - Metal4, 0.20 x 0.72 um
     - ``link_symbol``, ``link_lock``
     - link l's 11 pins straight under its slice pins, 2.4 um apart, bit
       10l+9 at the west, ``link_lock[l]`` at the east (link 0 from x =
       148.8 to 172.8 um)
   * - west
     - Metal3, 0.72 x 0.20 um
     - APB, test and scan ports
     - y = 893.76 to 1,358.28 um, about 4.2 um apart: ``apb_clk``,
       ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, buses from bit 0 up
   * - west
     - TopMetal2, 2 x 2 um
     - ``backbone_in``
     - bit i at y = 66 um for bit 0 to 870 um for bit 127, on 4 um tracks
       that keep clear of the supply straps
   * - east
     - TopMetal2, 2 x 2 um
     - ``backbone_out``
     - bit i at exactly the y of ``backbone_in[i]``

The ports and their meaning are in the interface note (Top ports).

Port budgets
------------

The budgets are the specification's and are derived in the constraints note
(Top port budgets). Every port delay counts from the clock edge as it
arrives at the register nearest the mean arrival of that clock's registers,
not from the clock pin (see Clocks below). Minimum delays are 0 on every
port. Inputs are timed with an ``sg13g2_buf_4`` driving them and outputs
with 10 fF of load, so a chip wire that adds more load takes it from the
output slack below.

Sign-off slack in ``func``, setup at the slow corner and hold at the fast
one, the worst endpoint of each group of ports (run R46, from sign-off's
path tables):

.. csv-table::
   :header: ports, clock, input max, output max, setup slack (ns), hold slack (ns)

   "``region_data``, ``region_valid``, ``region_sof``, ``region_eof``", ``core_clk``, 2.9 ns, , +0.130, +0.052
   ``region_ready``, ``core_clk``, , 2.5 ns, +1.458, +0.293
   ``link_lock``, ``core_clk``, 2.9 ns, , +2.480, +0.115
   ``link_symbol``, ``core_clk``, , 2.5 ns, +2.908, +0.217
   ``backbone_in``, ``core_clk``, 3.9 ns, , +1.598, +0.135
   ``backbone_out``, ``core_clk``, , 3.9 ns, +1.929, +0.257
   "``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``", ``apb_clk``, 25 ns, , +17.466, +0.141
   "``apb_prdata``, ``apb_pready``, ``apb_pslverr``", ``apb_clk``, , 25 ns, +23.951, +0.162
   "``scan_in``, ``scan_out`` (chain 3 on ``apb_clk`` at 20 ns)", ``core_clk``, 2.857 ns, 2.857 ns, +0.099, +0.175

The least setup slack of the block in ``func`` is not at a port. It is the
recovery check of the snapshot bank's registers against the APB reset
synchronized into ``core_clk``, which release 2.2 adds (+0.039 ns, R46).
Among the ports, the scan inputs have the least setup slack, where only
their port budgets time them: ``scan_in[0]`` reaches the first flop of
chain 0 (``g_intake[2].u_intake.state_q[1]``) through three
``sg13g2_dlygate4sd3_1`` cells (0.83, 0.93 and 0.65 ns at the slow corner
in sign-off's path report). The region inputs come next, with
``region_sof[13]`` into the release register ``u_admission.released_q[3]``.
Release 2.2's release decision takes every region's start flag late in the
cycle, so the region inputs have +0.130 ns of slack beyond their budget,
where release 2.1's had +0.962 ns (R45). The chip must therefore hold these
inputs to their 2.9 ns budget, since little is left beyond it. The least
hold slack is also a region input's, ``region_data[344]`` into region 10's
intake, and is the block's hold WNS. On release 2.1's layout (R45) the
worst port setup was that of ``scan_in[8]`` into slice 1, at +0.334 ns, and
on release 2.0's (R42) that of ``scan_in[14]`` into slice 3, at +0.157 ns.

In ``shift`` every port gets 40% of the 40 ns period (16 ns) both ways, and
sign-off passed in R46 with +3.184 ns of setup slack at the slow corner and
+0.052 ns of hold slack at the fast one. The resets are bounded by one
``core_clk`` period and half an ``apb_clk`` period from the pin to their
synchronizers.

Clocks
------

``core_clk`` enters at the centre of the north edge and its tree runs along
the strip to the top's registers and to one buffer in front of each slice's
clock pin, chosen by the clock tree stage from the arrival at both corners
(``sg13g2_buf_4``, ``_8``, ``_8`` and ``_4`` for slices 0 to 3 in R46,
where release 2.1 had ``_8``, ``_4``, ``_8`` and ``_4`` and release 2.0
``_1``, ``_1``, ``_4`` and ``_2``). On the final layout the slices'
registers receive ``core_clk`` from 30 ps before to 44 ps after the top's
own mean at the slow corner, and from 41 ps before to 43 ps after it at
the fast one (R46; release 2.1, R45: 28 ps before to 33 ps after and 16 ps
before to 50 ps after; release 2.0, R42: 36 to 93 ps and 40 to 55 ps
after), by ``make slice-clocks-piautos_roc``, which also gives the setup
and hold slacks into and out of each slice in both modes. The mean arrival
at each slice's registers against the top's own mean, in ``func`` (R46):

.. csv-table::
   :header: slice, pad, "slow, clock tree stage (ps)", "slow, final (ps)", "fast, clock tree stage (ps)", "fast, final (ps)"

   ``u_slice0``, ``sg13g2_buf_4``, +16.8, +19.6, +22.3, +13.3
   ``u_slice1``, ``sg13g2_buf_8``, +0.0, +8.9, +14.8, +9.5
   ``u_slice2``, ``sg13g2_buf_8``, -18.0, -30.1, -19.8, -41.1
   ``u_slice3``, ``sg13g2_buf_4``, +4.0, +43.7, +19.5, +43.3

The pads are chosen on the clock tree stage's estimate. After routing the
top's own mean reads 63 ps later at the slow corner (2.085 to 2.148 ns) and
48 ps later at the fast one (0.894 to 0.942 ns), and the slices move by
-12 to +40 ps at the slow corner, so the spread between them grows from
35 ps to 74 ps. The spare flops of both levels hang on these trees like any
register, and at the top the clock tree stage gives some of them a buffer
of their own (Spare cells below).
``apb_clk`` enters at the west edge and stays in the west end of the strip,
where its 364 cells are fenced (R26). The two clocks are asynchronous.

Insertion delay from the clock pin to the mean register arrival, which is
what the port budgets count from. The ``core_clk`` figures at the slow and
fast corners are the mean over the top's own registers on the final
database with its extraction (``make slice-clocks-piautos_roc``). The
typical ``core_clk`` figure and those of ``apb_clk`` are sign-off's mean
over the registers of each clock, which for ``core_clk`` also reads
2.148 ns at the slow corner and 0.942 ns at the fast one. The skew is
sign-off's largest offset of a port register from that mean, in ``func``.
Every figure was read in R46:

.. csv-table::
   :header: clock, period, slow, typical, fast, "skew at the port registers, slow"

   ``core_clk``, 7.142 ns (140 MHz), 2.148 ns, 1.376 ns, 0.942 ns, 0.137 ns
   ``apb_clk``, 50 ns (20 MHz), 0.438 ns, 0.277 ns, 0.184 ns, 0.009 ns

Release 1.1's layout read 1.996 ns (slow) and 0.820 ns (fast), release
2.0's (R42) 2.268 ns and 0.932 ns, and release 2.1's (R45) 2.121 ns and
0.915 ns, so the chip must take the insertion delay of the delivered
layout, not an older one.

The chip's clock tree should treat each segment's ``core_clk`` pin as a sink
with this insertion delay, so that the segment's registers see the edge
together with the chip's registers that drive and capture its ports. Any
difference moves the port budgets one for one. The worst clock-pin slew at
the typical corner is 105 ps at the top (R46) and 53 ps inside the slice
(R42, R45), by sign-off. Every clock-tree pin of both levels stays within
the constraints' 0.23 ns at every corner, the top's worst at 0.210 ns at
the slow corner (R46, clock-path slew check).

Resets and start-up
-------------------

Both resets are active low, assert asynchronously, and are released through
two-flop synchronizers, the core reset on ``core_clk`` and the APB reset on
``apb_clk`` and, for the snapshot bank and the command handshake's core side,
on ``core_clk``, so their release needs no timing against the clocks. The
clocks must run while a reset is low, because the minimum lengths count clock
cycles.

.. csv-table::
   :header: reset, minimum low time, clears

   ``core_rst_n``, 8 ``core_clk`` cycles (57 ns), "intakes, allocator, counters, slices, settings-valid in the core"
   ``apb_rst_n``, 4 ``apb_clk`` cycles (200 ns), "APB registers, the settings handshake's APB side, the command handshake and the snapshot bank"

The backbone registers have no reset, so a core reset of one segment does
not disturb the bus that passes through it. From release 2.2 a core reset
leaves the snapshot bank and the command handshake as they are: a counter
read at any time around it returns the last snapshot, and a CONTROL write
made during it is applied once the counters leave reset. ``region_ready`` is low from the
first edge after ``core_rst_n`` falls until the intake leaves reset.

Start-up:

1. Hold ``test_mode`` and ``scan_en`` low, run both clocks, and hold both
   resets low for at least their minimum lengths.
2. Release the resets in any order. An APB transfer may start in the first
   ``apb_clk`` cycle after ``apb_rst_n`` rises. Every transfer has one wait
   state. One whose setup phase falls in the first two cycles after the
   release may take a second, and sees a command in flight: STATUS bit 1
   reads 1 and a counter read returns zero with ``apb_pslverr`` high.
3. Write LINK_MASK (0x004) and FRAME_LENGTH (0x008) if the reset values (all
   links live, 1,024 words) do not suit.
4. Read STATUS (0x010) until bit 0 (transfer in flight) is 0 and bit 2
   (settings valid in the core) is 1. The APB side sends the settings to the
   core by itself after either reset, and until they arrive no frame start
   is accepted.
5. Raise ``link_lock`` of each link whose serializer has locked. A link
   takes new frames only while its lock is high.

The register map is in the interface note (APB registers).

A link whose lock falls or whose mask bit is set leaves the grant pool only
after a 4-cycle window. From Revision C (release 2.1) it ranks after every
countable link of the pool during that window (plan, Allocator), so it
takes a frame only when no countable link is free in that cycle. Such a
frame goes out on the leaving link and is counted as lost when its lock is
low, as in release 2.0. The LINK_MASK row of the register map gives the
cycle from which a mask holds.

Backbone between segments
-------------------------

Bit i of ``backbone_out`` of one segment meets bit i of ``backbone_in`` of
the next on the same TopMetal2 track, so the hop is a butt joint with no wire
of the chip's own. Inside a segment the bus passes two registers, one in the
west margin and one in the east margin, and ``backbone_out`` equals
``backbone_in`` two cycles earlier. Across ten segments the bus takes 20
cycles. The chip drives ``backbone_in`` of the westmost segment and receives
``backbone_out`` of the eastmost, each within the port budgets above.

The two budgets add to 7.8 ns, more than the period, so the joint closes on
the actual slacks rather than on the budgets. From the port slacks above
(R46), with equal mean clock arrivals in both segments, the joint has
4.39 ns of setup slack at the slow corner and 0.44 ns of hold slack at the fast
corner (the two port slacks, plus the 0.658 ns by which the two budgets
exceed the period, plus the clock uncertainty that both port checks count
and the joint counts once; release 2.1, R45: 4.83 and 0.44 ns, release 2.0,
R42: 4.62 and 0.44 ns, release 1.1: 4.32 and 0.50 ns). The receiving
segment's ``core_clk`` may therefore arrive at most 0.44 ns later than the
sending segment's, and at most 4.39 ns earlier. These two figures are our
own derivation from the segment's sign-off and were not timed on an abutted
pair.

Scan and test
-------------

Every flip-flop is a scan flip-flop, and the chains are stitched by
placement, one clock per chain. ``test_mode`` high bypasses both reset
synchronizers, so the reset pins drive the flops directly, and opens every
clock gate. In shift every clock runs at 25 MHz on the same edges, with
``scan_en`` and ``test_mode`` high.

.. csv-table::
   :header: ports, chain, flops (R46)

   ``scan_in[0]`` to ``scan_in[2]``, the top's own ``core_clk`` flops, "2,530, 2,530, 2,531"
   ``scan_in[3]``, the top's ``apb_clk`` flops, 118
   ``scan_in[4 + 3s + c]``, chain c of ``u_slice<s>``, "673, 673, 674"

``scan_out[i]`` ends the chain of ``scan_in[i]``. The scan shift check
passed 256 bits through every chain of the final netlist in exactly its
length (R46). The spare flops are on no
chain. Only the ``func`` and ``shift`` modes are constrained. No capture
mode with ``test_mode`` high is timed, and no test patterns were generated.

Since release 2.0 the 16 filtered lock registers ``link_locked_filtered_q``
are ordinary scan flip-flops on the top's ``core_clk`` chains, so every
functional flop of both levels is on a chain again (in release 1.2 they were
spare flops outside the chains). The spare flops are plain
``sg13g2_dfrbp_1`` on their domain's clock and reset with their data tied
low. They hold 0 in shift and capture, are on no chain, and a combinational
pattern set sees them as constants.

Power
-----

The supply pins are the ends of the TopMetal2 straps, 2 um deep, at the west
and east edges. Each strap crosses the die, so each pin has a partner at the
same y on the other edge.

.. csv-table::
   :header: rail, over the slice row (10 um straps), over the strip (16 um straps)

   ``VDD``, "y = 52.22 + 150k um, k = 0 to 4", "y = 898.94 + 60k um, k = 0 to 6"
   ``VSS``, "y = 127.22 + 150k um, k = 0 to 4", "y = 928.94 + 60k um, k = 0 to 6"

The y values are strap centres. Below the straps, TopMetal1 stripes 4 um
wide at a 60 um pitch feed the Metal1 rails of the strip and the margins,
through at most four cut columns at each rail (R40), and vias join the straps to the TopMetal1 supply pins of the slices. ``VDD``
and ``VSS`` straps stand at least 14 um apart, which keeps the kit's TM2.bR
rule.

The specification's 3% static IR drop per rail is shared as 1.5% to the top
and 1.5% to the slice, because their drops add. Sign-off analysed the top
with ideal supplies at all 24 strap ends of a rail, and the slice with ideal
supplies at the 80 points of a rail where the top's straps cross its
TopMetal1 stripes (top R46, slice R42 and R45):

.. csv-table::
   :header: level, ``VDD``, ``VSS``, limit

   ``piautos_roc``, 0.328% (3.94 mV), 0.364% (4.36 mV), 1.5%
   ``link_slice``, 0.131% (1.58 mV), 0.096% (1.15 mV), 1.5%

The 3% starts at the strap ends. The drop in the chip's own supply path up
to them is outside it and must be budgeted by the chip. Note that the
straps of one segment have about 0.28 ohm per rail from edge to edge (12
straps in parallel, TopMetal2 at about 0.011 ohm per square from the
technology note's per-layer values, an estimate). A segment that passes
100 mA on to its neighbours therefore drops about 28 mV, over 2% of 1.2 V,
so the chip should feed the rails at every joint rather than through the
segments.

Power on the workload run (``test=workload``, 104,379 ns of sustained
traffic on all 16 links), typical corner, from the sign-off reports
(top R46, slice R42 and R45):

.. csv-table::
   :header: figure (mW), ``link_slice``, "``piautos_roc``, own logic", "``piautos_roc``, total"

   total, 20.34, 47.05, 128.43
   "internal, switching, leakage", "16.37, 3.97, 0.003", "27.29, 19.75, 0.014",
   clock network, 4.79, 10.85,
   "sequential, combinational", "12.55, 1.41", "22.24, 13.96",
   "SRAMs, or the four slices at the top", 1.60, 81.38,

The top's total is an estimate, because each slice counts there with the
figure of its own run, not with its activity inside this top. The activity
comes from a simulation without cell delays, so glitch power is left out at
both levels. The clock network includes the spare flops' clock pins (about
1 mW at the top, R33). At 1.2 V a segment draws about 107 mA, and ten
segments about 1.28 W (release 2.1, R45: 128.39 mW a segment; release 2.0,
R42: 129.34 mW).

Routing over the block
----------------------

The top routes signals on Metal2 to TopMetal2 everywhere, and over the
slices on TopMetal2, which carries the backbone hops and the top's own
wires there. Its grid uses Metal1, TopMetal1 and TopMetal2. No layer is free
over the block, so the chip routes nothing over it and connects only at the
pins on the die edge.

Beside the block, every TopMetal2 shape of the chip that runs parallel to
one of ours for over 50 um, where either is wider than 5 um, must keep 5 um
from it (TM2.bR). Our own TopMetal2 passed this check with 461 shapes, 26 of
them wider than 5 um (R46; 469 shapes in R45 and 467 in R42). The straps and
backbone pins continue straight into the next segment, so only the joints
and the chip's own shapes need it.

Our DRC and LVS checked one segment alone. The top's sign-off DRC leaves out
the kit's extra rules. A run of its own (``make signoff-extra-rules``)
checks them flat, with the slice and its SRAMs. It passed on release 2.0's
layout (R42, 862 rules, 9,469 s). On R45's filled GDS a first run found no
marker in seven of its eight parts, and the machine's memory limit stopped
the eighth while other sign-off runs ran beside it, so it did not complete
on release 2.1 (R45). On release 2.2's filled GDS it passed with no marker
in any part (R47, 12,732 s). The joint between two
abutted segments (strap ends, backbone pins, rows that start 4.8 um from
each side edge) was not checked.

Metal fill and density
----------------------

Both levels carry the kit's fill, placed by the flow's fill stage on the
routed GDS (Flow library note, Metal fill; run R36). The slice fills Metal1
to Metal5, TopMetal1 and Activ over its own outline. The top merges the four
filled slices and fills the same layers over its own area, off the slices.
TopMetal2 is filled at neither level. Fill shapes are floating and drawn on
each layer's fill datatype (22). The metal fill is also in the DEF as fill
(``FILLS``), and the Activ fill is in the GDS alone.

Density by the kit's density deck, global over each level's own outline,
read by sign-off's density configurations on the filled layouts (slice R42
and R45, top R46, unfilled R36 on release 1.1's layout):

.. csv-table::
   :header: layer, "bound (%)", "``link_slice`` unfilled (R36)", "``link_slice`` filled", "``piautos_roc`` unfilled (R36)", "``piautos_roc`` filled"

   Activ, 35 to 55, 34.86, 36.92, 33.10, 35.67
   GatPoly, 15 or more, 18.47, 18.46, 19.84, 19.53
   Metal1, 35 to 60, 30.84, 38.76, 27.88, 35.65
   Metal2, 35 to 60, 23.63, 32.00, 17.09, 30.16
   Metal3, 35 to 60, 27.07, 37.05, 23.23, 33.64
   Metal4, 35 to 60, 25.89, 40.55, 20.35, 34.42
   Metal5, 35 to 60, 13.92, 48.06, 16.83, 40.79
   TopMetal1, 25 to 70, 13.10, 38.25, 13.90, 35.68
   TopMetal2, 25 to 70, 0.00, 0.00, 44.44, 44.98

The window rules (at least 25% and at most 75% of each metal, 25% to 65%
of Activ, in every 800 um window at a 400 um step) pass at both levels
after fill (R46), where 27, 22, 25 and 30 windows of Metal2 to Metal5 had
failed at the top before fill (R36). A window inside the block is ours to
meet, since the chip adds no fill over it. The closest are the top's Metal2
windows over the strip and the slices' top rows (y 568 to 1,368 um).

The strip's Metal2 is mostly vertical routes, and the free area between
them breaks up into many closed polygons where the routes crowd. The fill's
first pass places the 5 x 2 um shape on one grid, and the parts that it
hands on hold only the polygons in which it placed a shape. Up to release
2.0 the later passes therefore never saw a polygon that took no shape on
the first grid, and the 1 um squares stood on one grid too, so that a
channel under 2.6 um wide got a square only where a grid column fell inside
it. Over the allocator (x 2,400 to 3,600 um) such polygons make 14.5% to
14.8% of the strip's area in R42, and 8.5% is wide enough for a square.
R40's layout drew more Metal2 there than R37's (11.6% of the strip against
10.1%), the fill fell from 10.9% to 7.9% of the strip, and five windows of
release 2.0's layout fell under 25% (R42). The rails' via stacks were not
the cause, since with four cut columns their pads and the fill's spacing
round them take 0.9% of the strip, against 2.0% in R37.

From release 2.1 the top fills its Metal2 with the fill script's
``--fill-gaps`` option (``piautos_roc_FILL_OPTIONS``). Every pass then gets
every free polygon, less the fill spacing round the shapes already placed,
and the squares are placed on the grid shifted by half a pitch as well.
Sizes and spacings are the kit's, as before. The slice keeps its fill of
release 2.0, and the changed script writes its filled GDS equal to R42's
but for the dates of writing in the GDS headers. The top's other layers are
filled as before. On release 2.0's layout the gap fill raised the top's
Metal2 fill from 388,097 to 443,932 um2 (R42). On release 2.1's layout it
placed 429,300 um2 (R45), and on release 2.2's it places 434,540 um2. The
density deck finds no window marker and the kit's main deck none on the
fill (R46). The windows of the top row, in percent of Metal2 with its fill,
measured on each filled GDS by our own count (which reads the top's global
Metal2 at 30.15% where the deck reads 30.16%):

.. csv-table::
   :header: "window from x (um)", "R42, release 2.0 fill", "R42, gap fill", "R45, gap fill", "R46, gap fill"

   0, 26.38, 27.59, 27.31, 27.37
   400, 25.70, 27.17, 27.02, 27.23
   800, 25.12, 26.79, 26.66, 26.71
   "1,200", 24.71, 26.37, 26.12, 26.12
   "1,600", 25.47, 27.05, 26.72, 26.81
   "2,000", 25.60, 27.31, 26.99, 27.10
   "2,400", 24.38, 26.29, 26.17, 26.50
   "2,800", 24.22, 25.89, 25.81, 26.06
   "3,200", 24.56, 25.96, 25.79, 25.67
   "3,305", 24.99, 26.47, 26.40, 25.97

The kit's density rules are written for a whole chip. We check them over
each level alone, and the chip's assembly must check them again over the
chip:

- The global minimum is missed within our outline on Metal2 and TopMetal2
  in the slice and on Metal2, Metal3 and Metal4 (30.16%, 33.64%, 34.42%,
  R46) at the top. The SRAMs, which take 46% of the slice, keep their own
  Metal1 to Metal4 and get no fill, and the rest is crowded with signal
  wires. The chip meets these rules only if its other area is denser.
- Our own fill stops 0.435 um inside the outline on Metal1 to Metal5,
  3.005 um on TopMetal1 and 1.105 um for Activ. Fill of the chip beside the
  block must keep the kit's spacing to our metal and fill across the edge
  (0.42 um to metal and 0.6 um to fill on Metal1 to Metal5, 3 um on
  TopMetal1, 1.6 um between Activ fill), and none may be added over the
  block on any layer.
- TopMetal2 over the block is ours. The slice has none, and the top's
  straps, backbone and start-flag hops cover 44.98% of the top's outline
  without fill (R46).

Fill adds capacitance that neither sign-off's extraction nor the flow's,
which is the same, reads: both time the filled DEF as the unfilled layout.
The fill stage therefore also times each level with its fill drawn as
wires of the ground net, which costs more than floating fill can. In
``func`` (slice R42 and R45, top R46):

.. csv-table::
   :header: level, fill, "setup, slow (ns)", "hold, fast (ns)", "hold, slow (ns)"

   ``link_slice``, "none, or as extracted", +0.744, +0.118, +0.353
   ``link_slice``, grounded, +0.747, +0.121, +0.348
   ``piautos_roc``, "none, or as extracted", +0.039, +0.051, +0.235
   ``piautos_roc``, grounded, -0.048, +0.050, +0.236

The top reads the slices through views of the unfilled slice. On release
1.1's layout the flow's old extractor read floating fill as 4.9% more wire
capacitance in the slice and 1.3% at the top, and cost the top 68 ps of
setup (R36). In R46 the top's fill, gap fill included, adds 1.93% to its
wire capacitance at the slow corner when it is grounded, and the top's
setup falls from +0.039 ns to -0.048 ns (TNS -0.42 ns). The worst path is
the same with and without fill, the recovery check of region 13's snapshot
registers against the APB reset synchronized into ``core_clk``
(``u_apb_core_reset``, Port budgets), and loses 87 ps. Thirteen recovery
checks of the snapshot bank fail with the fill grounded, and no other
endpoint. No endpoint with less than 1 ns of slack loses more than about
110 ps (the stage's endpoint report gives slacks to 10 ps). With its fill
grounded the top kept +0.280 ns on release 2.1's layout (R45) and read
-0.029 ns on release 2.0's (R42). Grounded fill is the worst case, and
sign-off does not time it. The chip's timing after fill should use its own
extraction of the filled GDS, which reads floating fill, not the hand-off
SPEF, which is extracted without it, and must confirm that the snapshot
bank's recovery checks pass.

Antenna diodes
--------------

Every input port net but the two clocks has one ``sg13g2_antennanp`` diode
beside the gate nearest the pin, because the chip's wire joins at the pin
and the hold cells behind many ports have little gate area. The clock pins
meet the first buffer of their tree, and outputs are driven by port buffers.
Diodes also stand beside every slice input and every gate that a slice
drives, 3,441 edge diodes in all, and the router's antenna repair placed 13
more (R46; 18 in R45 and 20 in R42). Sign-off found no net that breaks an
antenna rule at either level (R46). A stricter reading of the kit's deck, in
which no net counts as protected by a diode and a layer counts only while no
diffusion has joined the net up to it (Project checks), runs within ``make
signoff`` and finds no marker on either level's filled GDS (R46). The chip's
own antenna check must still count its wire on each pin against that gate
and diode.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a late
fix can be made in metal and vias alone. The slice has 26 groups (312 cells,
5,142 um2) spread over its core (R42, R45), and the top 100 groups (1,200
cells, 19,777 um2) over its strip (R46, by the spare check that ``make
spare-count`` runs). A group is 12 cells in one row: two flops with reset, a
mux, three and-or or or-and gates, two inverters, a buffer and three tie
cells. Every data input is tied low and every output is open, so the spares
add no timing path. The flops take their domain's clock and reset from the
trees, like any register, and are on no scan chain (since R33), so that a
metal-only fix adds no clock or reset branch. The gates and tie cells carry
dont_touch. Every other cell lies within 180 um of a whole group in the
slice (179.7 um at most) and within 145 um at the top (144.7 um at most,
R46). The Layout flow note (Spare cells) gives the groups, their names and
the derivation of the reach.

At the top, the clock tree stage treats the spare flops after the tree is
built, so that each takes its clock close to the arrival at the registers
near it and stays on the free-running tree. In R46 it moved no spare flop to
another leaf, put 13 spare flops of 8 groups behind 8 ``sg13g2_buf_2`` of
their own (named ``clock_delay_<group>``, five groups with one buffer for
both flops), and upsized 16 leaf buffers. The spare clock check then reads
every spare flop within 132 ps of its neighbours' mean arrival and at most
127 ps of clock-pin slew (R46; release 2.1, R45: 29 flops of 18 groups
behind 20 buffers, 107 ps and 141 ps). A fix that uses one of these flops
finds its clock already behind that buffer.

What is open
------------

- The design is not signed off by the specification's rule. Both levels
  pass the sign-off command (R46). The WNS flow figure holds in the slice
  (gap 0.053 ns, R42, R45 and R46) and misses at the top by 7 ps (gap
  0.157 ns against 0.150 ns, R46; release 2.1: 0.047 ns, R45), with no
  endpoint failing only after routing at either level. The net-delay flow
  figure misses at both levels (the slice's mean error 7.1% with 8 nets
  beyond 25%, the top's 14.4% with 133, R46). The correlation record has
  the figures and the causes.
- The top's global route enters detailed routing with 435 tracks over the
  adjusted capacity (R46; 412 in R45 and 341 in R42). The detailed router
  closes with no violations. The slice enters with none.
- The top's sign-off setup slack is +0.039 ns in ``func`` (R46; release
  2.1: +0.334 ns, R45), on the recovery of the snapshot bank's registers
  from the APB reset synchronized into ``core_clk``. The worst data path
  in ``core_clk`` has +0.099 ns (Port budgets).
- Sign-off's extraction does not see the fill. With its fill drawn as
  ground the top reads -0.048 ns of setup in ``func`` against sign-off's
  +0.039 ns, on the same recovery checks (R46, Metal fill and density;
  release 2.1: +0.280 ns against +0.334 ns, R45). The chip's own extraction
  of the filled GDS must show these checks met with floating fill.
- The locked cell counts (26,000 for the slice, 30,000 for the top) are
  twice the specification's estimates of 13,000 and 15,000, and sign-off
  allows one and a half times them. The top's own logic has 39,576
  synthesized cells (38,094 without buffers and ties, R46; release 2.1:
  37,098) and the slice 7,246 (R42, R45).
- After fill, the kit's global density minimum is missed over our own
  outline on Metal2 and TopMetal2 in the slice (R42, R45) and on Metal2,
  Metal3 and Metal4 at the top (30.16%, 33.64% and 34.42% against 35%,
  R46, see Metal fill and density). Every 800 um window meets the kit's
  rules at both levels (R46).
- Sign-off's draw of mutants on release 2.2 leaves 2 of 30 uncaught at the
  top and none of 30 in the slice (R46). Of the seven that survived the
  testbench in R12's draw, five are proved equal to the RTL by the
  equivalence checker (R15), and two by formal proofs under recorded
  assumptions (R19, verification note), whose three miters pass on release
  2.2's RTL (R47). Neither kind of proof is part of the sign-off command.
- No capture mode is constrained and no test patterns exist.
- The joint between abutted segments was not checked by DRC or LVS.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/``:

- GDS with the level's metal and Activ fill, the top's with the four filled
  slices merged in,
- LEF abstract,
- Liberty at the slow and fast corners, extracted timing models and so
  abstracts of the routed layout,
- Verilog netlist with the scan chains, a second one with the supply
  connections, and the list of the scan chains,
- SPEF at the slow and fast corners, which carry no fill (see Metal fill
  and density),
- the SDC of each mode (``func``, ``shift``),
- a manifest with the SHA-256 of each file, the commit it was built from,
  and whether each file is changed or unchanged against release 2.0's view
  of the same name (a GDS compared by its geometry, since its headers carry
  the date of writing).

``make handoff`` needs release 2.0's views for the comparison, which
``make release-2.0`` and ``make handoff-2.0`` write in release 2.0's work
tree. On release 2.2 (R47, from release 2.2's layout of R46 with release
2.0 rebuilt from its commit) every view of both levels was written and read
back, every view of the slice is unchanged from release 2.0 and every view
of the top changed. Releases 1.1, 1.2 and 2.0 write their own views from
their own commits (``make release-1.1``, ``make release-1.2`` and ``make
release-2.0`` build and sign them off, and ``make handoff`` in that work
tree writes them). The top's ports, pin shapes, pin order and outline are
those of release 2.0, and so of releases 1.1 to 2.1 (R47, ``make
signoff-frozen-2.0``).

The LEF and Liberty views are abstracts, and figures taken on them are
estimates.

Views against flat timing
-------------------------

The slice's Liberty views are extracted timing models of the routed slice.
Each corner's view is written in a session with only that corner loaded,
from the slice's own SPEF at that corner and its functional constraints
without the port drivers. They carry the clock latency inside the slice in
their setup, hold and clock-to-output arcs, and give it as the clock tree
path of ``core_clk``, against which the top's clock tree balances the slice
pins. Compared arc by arc with the same pin pairs in flat timing (R18),
they agree to a few picoseconds:

.. csv-table::
   :header: slice pin, arc, corner, view (ns), flat (ns)

   "``u_slice2/scan_in[1]``", setup to ``core_clk``, slow, -0.291, -0.294
   "``u_slice3/link_lock[0]``", hold to ``core_clk``, fast, 0.278, 0.274
   "``u_slice2/link_symbol[30]``", ``core_clk`` to output, slow, 2.218, 2.211

The flat figure is the slice's share of the flat path, from its pin to the
register's check less the clock latency inside the slice, or from the clock
pin to the output pin. The views carry the 5% derates once and the fast view
no slow delay.

Since R25 every slice input but the clock and ``test_mode`` drives one
buffer beside its pin, so the slice's wire behind an input lies inside the
view's arcs, and a view no longer carries it as pin capacitance. The pin's
load is one buffer input. In the slow view of R26, ``scan_in[2]`` has
0.018 pF and the largest timed pin load is 0.051 pF (``alloc_region[2]``).
``test_mode`` is constant in every mode and keeps 0.244 pF. Before R25 a
view lumped the wire into the pin's capacitance, so the top's driver read
slower through the view than flat, and hold up to 16 ps better on
``alloc_start`` and ``link_lock[2]`` (R18). The top's ECO still keeps the
0.02 ns of hold margin that was added for this.

Two differences remain, and both are small:

- Clock reconvergence pessimism inside a slice's tree is not removed on a
  path that leaves the slice and comes back to it, because the view starts
  every path at its clock pin. This makes the views pessimistic only.
- A view gives each arc as a table over input slew and output load, so the
  top's slews and loads are read between table points rather than timed
  through the slice's own cells.

The port budgets count from the register nearest the mean clock arrival.
Sign-off and the chip choose it among the top's own registers, since a view
hides the slice's registers, and the flat timing check uses the same
register (Project checks, Flat timing). The choice is made when the constraints
are read, so every reading must read them behind the wires. The top's ECO
read them on the bare database until run R18, chose a register 80 ps early
at the fast corner, and left a backbone output 21 ps from its hold, which
the flat timing check of R16 read at +0.005 ns. Since R18 the ECO reads them
behind the wires in every round, and the flat timing check reads +0.051 ns
of hold at the fast corner (R46).

In R46 the slices' registers sit from 30 ps before to 44 ps after the top's
own at the slow corner, and from 41 ps before to 43 ps after them at the
fast corner (Clocks above). In R18 the buffer in front of each slice's
clock pin delayed them by 0.17 ns at the slow corner and 0.07 ns at the
fast one, more than the 0.05 to 0.09 ns and 0.02 to
0.03 ns that the top's tree left them ahead of its own registers. Both
readings include this skew on every path into and out of a slice. In R18 a
mean taken over all registers of the segment lay 53 ps later at the slow
corner than the one that sign-off reports, and the chip must balance
against the latter.

Worst slice pins, view-based against flat timing, read by the flat timing
check on the same routed top with the same constraints (setup at the slow
corner, hold at the fast one unless marked; run R46 on its final database,
figures as the check writes them):

.. csv-table::
   :header: mode, check, slice pin, views (ns), flat (ns)

   ``func``, setup, "``u_slice2/scan_out[0]``", +0.4199, +0.4185
   ``func``, setup, "``u_slice1/scan_in[0]``", +0.5119, +0.5119
   ``func``, hold, "``u_slice3/link_lock[3]``", +0.1153, +0.1159
   ``func``, hold, "``u_slice0/link_symbol[32]``", +0.1419, +0.1415
   ``shift``, setup, "``u_slice0/core_rst_n``", +18.0824, +18.0820
   ``shift``, hold, "``u_slice3/link_lock[3]``", +0.1153, +0.1159
   ``shift``, "hold, slow", "``u_slice0/link_symbol[32]``", +0.4348, +0.4344

Over every slice pin within 0.3 ns of the worst, in both modes and at both
corners, the views read between 0.8 ps worse and 1.4 ps better than flat,
well inside the check's 20 ps (R46; R45: 0.9 ps worse to 0.8 ps better; R26:
1.2 ps worse to 0.9 ps better). The whole top reads +0.039 ns of setup both
through the views and flat, and +0.235 ns of hold, at the slow corner in
``func``, and +0.051 ns of hold at the fast corner in both modes. In
``shift`` it reads +3.185 ns of setup. Sign-off, which extracts the top
afresh with its own timer, read +0.039 ns of setup and +0.052 ns of hold
over both modes (R46). The two agree because the flow's timer and extraction
have read what sign-off reads since R35 (Correlation record, Flow timer
against sign-off).

In R24 the views read the hold of ``scan_in[2]`` of three slices 45 to
133 ps better than flat, and the check failed in ``shift``. That input then
fed its loads straight, and the view lumped 0.236 pF of wire into the pin.
The input buffers of R25 removed the difference. In R26 the check compares
``scan_in[2]`` of all four slices at the fast corner and of ``u_slice0`` at
the slow one, and each agrees within 1 ps.
