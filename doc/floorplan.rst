Floorplan
=========

The die is a 3:1 strip. The four link slices stand in a row along the south,
with a 39.84 um channel between neighbours, and the top's own logic fills the
strip along the north edge. Narrow margins at the west, east and south hold
the backbone stages and the pins.

.. image:: images/piautos_roc_placed.png
   :width: 100%

The picture shows the placement density of the top's own cells over the four
slices. The slice itself is below, with the four queue SRAMs as two
back-to-back pairs.

.. image:: images/link_slice_placed.png
   :width: 50%

Outline
-------

We derive the outline in one calculation (``make outline``) from the
synthesized netlists, with every flip-flop counted as its scan twin. The
inputs and the results are:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - slice cell area, scan flops
     - 178,666 um2
   * - top cell area, scan flops
     - 770,969 um2
   * - SRAM with halos (20 um pin edge, 10 um sides)
     - 4 x 722.83 x 156.97 um
   * - slice starting utilization
     - 50%
   * - top starting utilization, strip rows only
     - 40%
   * - wires along the strip (broadcast and others)
     - 544 + 240
   * - channel, margins
     - 39.84 um, at least 34 um
   * - slice
     - 976.80 x 846.72 um
   * - bands A, B, C (planned 160 : 85 : 60)
     - 109.22, 60.48, 41.58 um
   * - side channels beside the SRAMs
     - 136.98 um
   * - strip
     - 484.42 um
   * - die
     - 4104.96 x 1368.36 um
   * - margins west, east, south
     - 38.88, 39.36, 37.22 um

The calculation runs as follows:

- The slice core less the SRAMs and their halos holds the slice's cells at
  50%: (w - 9.6)(h - 7.56) = 178,666 / 0.5 + 453,851 um2, with the core
  inset 4.8 um at the sides and one row at top and bottom.
- The die is three times as wide as tall: 4w + 3 x 39.84 + 2m = 3(s + h + m).
  With the strip height s fixed, the two equations give a quadratic in h.
- The strip must carry its wires in half of the Metal3 and Metal5 tracks,
  s >= 784 x 0.42 = 329.28 um, and hold the top's cells at 40% in its own
  rows. The second rule is the larger one here, 484.42 um. The strip and the
  die width depend on each other, so the calculation iterates until the strip
  settles.
- Slice height is rounded to rows of 3.78 um, widths to sites of 0.48 um.

The top's 40% comes from the global routes of the top floorplan, where the
strip held the cells at 50% and above and was still overfull:

.. list-table::
   :header-rows: 1

   * - strip
     - top cells in strip and margins
     - global route overflow
     - worst column, Metal3 and Metal5 use
   * - 329.28 um, tracks rule
     - 56.6% at the start
     - 97,365
     - 89.0%
   * - 347.73 um, 50% of strip and margins
     - 50% at the start
     - 105,364
     - 83.8%
   * - 484.42 um, 40% of the strip alone
     - 40% at the start, 42.7% placed
     - 2,536
     - 73.5%

About 1,300 to 1,700 nets cross the busiest column of the strip, against the
784 planned. Half of them are the broadcast, the rest are the allocator,
admission and committed-word logic, which reaches every intake and every
slice. The remaining overflow lies in the strip between x = 2,500 and 3,500
um, where the allocator settles. The router rates its tightest spot at 104%
of what detailed routing can fill, with 0.1% of the die above 100%.

Once the intake data paths stand under their pins (see Top), the region
data crosses the strip only once. We compared the global routes of one
netlist (36,622 cells) placed with and without the intake and APB fences,
and once more with the strip cut to 420.16 um and the slices unchanged:

.. list-table::
   :header-rows: 1

   * - strip
     - fences
     - nets across the busiest column
     - overflow
     - tightest spot
   * - 484.42 um
     - none
     - 1,646 (71.4%)
     - 4,592
     - not above 100%
   * - 484.42 um
     - intake and APB
     - 1,440 (62.4%)
     - 1,940
     - 125%, 0.2% of the die above 100%
   * - 420.16 um
     - intake and APB
     - 1,298 (64.9%)
     - 5,183
     - 134%, 0.2% of the die above 100%

The shorter strip overflows more than the full one without fences, and it
would break the 3:1 rule unless the slice were narrowed, so the strip stays
at 484.42 um.

The top netlist has 37,489 cells, 2.5 times the planned 15,000, so the
outline has grown from the planned 3.93 x 1.31 mm. Note that every change of
the top's synthesized area moves the strip and, through the 3:1 rule, the
slice width: ``make outline`` must be run again at RTL freeze and its figures
copied into ``flow/link_slice/setup.tcl`` and ``flow/piautos_roc/setup.tcl``.

Slice
-----

From north to south the slice holds band A, the pair Q0 and Q1, band B, the
pair Q2 and Q3, and band C. Queue l belongs to link l. In each pair the
upper SRAM is mirrored (MX) so that its pins face up, and the lower one
keeps R0 with its pins down, so band A faces Q0, band B faces Q1 and Q2, and
band C faces Q3. The SRAMs of a pair stand 2.52 um apart, six horizontal
tracks, so no cell sits between them. Abutted, as they were up to release
1.0, the Metal2 and NWell shapes along their facing edges came 0.06 um
apart, against the kit's 0.21 um (M2.b) and 0.62 um (NW.b), along both pair
boundaries of every slice. The sign-off runs read the SRAMs in the slice,
and the slice at the top, as black boxes, so only the top's DRC read flat
found them (R23). At 0.84 um apart the two SRAMs' NWells count as regions
of different nets, which need 1.8 um of PWell between them (NW.b1).

- Rows are cut 20 um from each long edge and 10 um from each side of an SRAM.
- Signal routing uses Metal2 to Metal5. Nothing crosses an SRAM north to
  south, so write data for Q1 to Q3 and the symbols of links 0 to 2 use the
  side channels. Metal5 over an SRAM is a routing keep-out but for the
  SRAM's straps, so no signal crosses an SRAM east to west either: such a
  wire ran alone, with no neighbour to couple to, and its delay estimate
  before routing came out up to 36% high (R13).
- The grid has Metal1 rails, TopMetal1 stripes 4 um wide at a 60 um pitch
  (VDD and VSS 30 um apart) over the whole slice, and Metal5 straps 2 um wide
  at a 20 um pitch over each SRAM, which join its Metal4 supply pins
  (``VDD!``, ``VDDARRAY!``, ``VSS!``) to the TopMetal1 stripes. The
  TopMetal1 stripes are the slice's supply pins.
- The abstract blocks Metal1 to Metal5 over the whole slice, and TopMetal1
  between the supply stripes at 1.64 um from them, so the top can drop vias
  onto the stripes and route nothing else there.

Slice pins sit on Metal4:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - order
   * - north
     - ``bcast_*``
     - bit-sliced: bit b of all 16 regions together, data bits 0 to 31,
       then valid and last; bits 0 to 16 west of the middle, 17 to 33 east
   * - north, middle
     - ``alloc_*``, ``link_locked``, ``link_event_*``, ``queue_words``,
       ``core_rst_n``, ``scan_*``, ``test_mode``
     - ``core_clk`` at the centre of the edge
   * - south
     - ``link_symbol``, ``link_lock``
     - link l's 11 pins at the middle of the l-th quarter, link 0 west

Top
---

- The slices stand at the south margin, west to east in name order, R0, on
  the routing grid. Rows stop 10 um short of the slices' north edges and
  0.96 um (two sites) short of their sides, because a rail or cell that
  touches the slice's Metal1 obstruction is a short to the router.
- The channels carry hard placement blockages, and so does the south margin
  but for one window under each link's eleven pins. The window holds that
  link's port buffers in a fence, 40.3 x 23.4 um, straight between the slice
  pins and the ports. Other logic in the south margin pulled wires down
  through the channels.
- Signal routing uses Metal2 to TopMetal2. Over a slice only TopMetal2 is
  free.
- Region r's 36 pins sit over the r-th sixteenth of the north edge, region 0
  west, with ``core_clk`` and ``core_rst_n`` at the centre. Every link port
  sits straight under its slice pin. APB, scan and ``test_mode`` sit at the
  west end of the strip.

Every port but the clocks meets one buffer. The strip is placed by data
flow, with fences that hold registers and the cells that feed nothing but
them, port buffers included:

- Region r's port buffers, skid entries, request and broadcast registers
  and last frame ID, about 350 cells and 10,900 um2, stand under the
  region's pins, so its data comes straight down from the edge. Each fence
  spans the region's sixteenth of the edge less a 20 um gap for the clock
  tree and repair buffers, and is as deep as its cells need at 40%,
  117.2 um at the north edge.
- The intake's control is left free, because it meets the admission and
  allocator logic in the middle of the strip.
- The ``apb_clk`` registers, 352 cells with their feeders, stand in a
  69.6 x 353.5 um fence at the west end, beside the APB pins and under
  region 0's fence, so that the ``apb_clk`` tree stays there.

- Each slice's queue-count and lock-loss registers, the 36 and 4 top
  registers that take its ``queue_words`` and ``link_event_lock_loss``
  outputs, stand in a fence at the foot of the strip straight above those
  pins (81.6 x 79.4 um at 40%), so that the nets from the slice are short and
  straight. The registered counts then cross to the committed-word logic
  with a whole cycle for the wire. With the registers where the placer put
  them, 6 to 9 of the top's nets beyond 25% in the net-delay figure ran into
  them, detoured along the strip; with the fence 0 to 2 (run R22).

We also tried a fence for the admission, allocator and committed-word
registers at the centre. It drew every decision wire through one column
and the global routes overflowed by 39,403 tracks in R03, and 2,002 nets
had to cross a 1,715-track cut beside it in R22, so that logic is left to
the placer, which settles it east of the centre.

The rest of the strip is placed at a density of 0.45, a little above the
strip's 42% of cells, so that the placer spreads the admission, allocator
and queue-count logic over the strip's ends instead of packing it east of
the centre, where R12's global route overflowed. That only works with the
margins beside the slices closed to strip logic: each backbone port buffer
is placed beside its stage, the input's behind the hop driver, and soft
placement blockages cover the rest of both margins. Without them, a lower
density filled the 34 um margins and overflowed them (run R14). The part of
each margin that shares a global-route gcell (7.2 um) with a slice, x 36.00
to 38.88 um in the west and 4,065.60 to 4,068.00 um in the east, takes no
cell at all: that gcell has no horizontal capacity, and a clock buffer there
was globally routed over 560 um (run R40).

The backbone enters at the west and leaves at the east on TopMetal2, bit i on
the same track at both edges, so neighbouring segments join by abutment. The
tracks are those that keep 5 um from the supply straps, spread over the slice
row. Each stage-one register is placed in the west margin on the row of its
pin, with an ``sg13g2_buf_8`` beside it that drives the 4 mm hop. Each
stage-two register is placed in the east margin on the row of its pin. The
hop carries no repeater, because one could only stand in the strip and
would pull the wire into it.

Each region's start flag (``u_start_flag``, valid AND start) feeds the
release logic of rule 3 late in the cycle, and the placer settles that
logic east of the centre, so a west region's flag crosses up to 3.6 mm of
the strip, too far for repeaters on the thin layers (R46). A flag more than
800 um from its loads therefore rides TopMetal2: an ``sg13g2_buf_8`` under
the region's pins drives it to a second one beside its loads. Both are
fixed after the first global placement on the row of one free TopMetal2
track, 5 um clear of the supply straps, and 3 um clear of the TopMetal1
stripes, so that the hop climbs straight up, runs along its track and
comes straight down, since TopMetal2 cannot turn over the strip, where the
straps cross it. Eleven flags, regions 0 to 10, take a track each, the
farthest region the track nearest its loads' row. The 32 port buffers of
the valid and start pins are ``sg13g2_buf_8`` and kept from repair, which
could otherwise merge one into a gate on the flag's path and leave the port
without its buffer.

Top grid:

- TopMetal2 straps cross the die from edge to edge, where the supply pins
  sit. Over the strip a pair of 16 um straps every 60 um, over the slice row a
  pair of 10 um straps every 150 um, which leaves 152 tracks for the 128
  backbone bits. The straps are wider than 5 um, so the kit's TM2.bR rule
  applies: VDD and VSS straps stand at least 14 um apart, and the router
  keeps signals 5 um away by the technology LEF's spacing table.
- TopMetal1 stripes 4 um wide at a 60 um pitch over the strip, margins and
  channels, joined to the Metal1 rails, with at most four cut columns as in
  the slice (run R40), and to the TopMetal2 straps.
- Over each slice, vias join the TopMetal2 straps to the slice's TopMetal1
  pins.

The 3% IR-drop limit is shared as 1.5% per level. At placement, with the
default switching activity and the slow corner, the static drop reads 1.32%
(VDD) and 1.37% (VSS) at the top, fed at the strap ends, and 0.12% in the
slice, fed over its TopMetal1 pins. The top's figure leaves out the slices'
current, which the slice views do not carry; both figures are estimates until
sign-off runs the workload's activity.

Scan chains
-----------

The flops are swapped to their scan twins after the floorplan and stitched by
place after the first global placement. The flops of a clock are cut into
chains of equal length by their angle round the die centre, and within a
chain the nearest free flop comes next. A chain never ends on a
synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - ports
     - chain
   * - ``scan_in[2:0]``, slice
     - three ``core_clk`` chains of 673 to 674 flops
   * - ``scan_in[2:0]``, top
     - three ``core_clk`` chains of the top's own flops, 2,514 to 2,515 each
   * - ``scan_in[3]``, top
     - the ``apb_clk`` chain, 118 flops
   * - ``scan_in[4 + 3s + c]``, top
     - chain c of slice s

Checks
------

``make check-floorplan-link_slice`` and ``make check-floorplan-piautos_roc``
hold the placed designs to the rules above: starting utilization 50% +- 3%
at the first placement, SRAM order, orientation and halos, slice order,
channel width and emptiness, pin edges and order, routing and supply layers
against the limits, routes over the slices, and chain count, clock, cover and
balance, traced through the netlist. It also holds that the only flops
outside the chains are the spare flops, which have no scan input (Layout
flow, Spare cells). ``make check-floorplan-bad`` runs the
check on ``tests/cases/floorplan_bad``, a slice with a turned SRAM, a cell in
a halo and a pin on the wrong edge, and passes only if the check fails on all
three.

Results at placement
--------------------

The figures below are those of runs R02 and R08, on which the outline was
confirmed. The current layouts (R09) placed at +0.973 ns in the slice and
+0.571 ns at the top, and are described in the Layout flow note.

.. list-table::
   :header-rows: 1

   * - level
     - utilization
     - setup WNS, TNS (slow)
     - hold WNS (fast)
     - global route overflow
   * - ``link_slice``
     - 55.2% placed
     - +0.886 ns, 0
     - -0.263 ns
     - 14
   * - ``piautos_roc``
     - 42.5% placed
     - -0.525 ns, -1.04 ns
     - +0.048 ns
     - 1,940

Clocks are ideal and wires estimated from the placement. On the global
routes the slice keeps +0.388 ns. The top is timed on the routed slice's
views. Its worst paths run from one region's intake through the admission
logic to another region's ready register, and read -1.11 ns on the global
routes of the placed design. That estimate is pessimistic here: behind the
tree the same design reads +0.402 ns, and routed and extracted +0.061 ns.
Without the fences the top read +0.242 ns placed and -0.227 ns on its
global routes. The slice's hold misses are into the SRAMs and are left to
the clock-tree stage.
