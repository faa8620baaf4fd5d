R32 the slice's global route without overflow
=============================================

The released slice (R26) enters detailed routing with 30 gcell edges 40
tracks over the global route's adjusted capacity, and the first global route
of its route stage reads 27 edges and 37 tracks. The detailed router clears
them, as the Layout flow note (Routing) describes, but we wanted a global
route without overflow in front of the router that does not come from
lower layer adjustments. All layouts of this run were built on 3 threads
from release 1.2's commit, each from its floorplan. R26's layout rebuilt
that way came out figure for figure as released, so it is the reference
below.

Where and why
-------------

Every edge over capacity lies at the two ends of queue 0's pin edge, where
band A meets the side channels (x 43 to 137 um and 835 to 900 um, y 677 to
778 um). The worst two are the horizontal edges at the SRAM's corners::

    violation type: Horizontal congestion
        comment: capacity:14 usage:19 congestion:5
        bbox = (129.6000, 720.0000) - (136.8000, 727.2000) on Layer -
    violation type: Horizontal congestion
        comment: capacity:14 usage:18 congestion:4
        bbox = (835.2000, 720.0000) - (842.4000, 727.2000) on Layer -

We traced the nets on these edges and counted the nets that cross each side
channel's mouth on the trial global route of the placed database. Three
causes add up there:

- Band A is too full at the placement density of 0.60. The broadcast
  registers, their input buffers, queue 0's write side and the four
  crossbars need about 73% of its rows, so the placer held band A at 64% and
  moved the multiplexers of the bits over the side channels (bits 0 to 4 and
  29 to 33) down into the channel mouths: 79 to 91 of each link's
  multiplexer cells that serve one select register alone stood there. All
  inputs of such a multiplexer then cross the mouth. 331 nets crossed the
  west channel at y = 724 um, about as many as its adjusted vertical
  tracks.
- The grid's via stack under every TopMetal1 stripe is 4 um wide at every
  rail, and closes about ten Metal2 and Metal4 tracks. A gcell under a
  stripe has 7 vertical tracks against 17 elsewhere, and each side channel
  has four stripes.
- The registers of queue 0's end bits and the tie cells of its end pins are
  placed in the side channel beside the corner, level with the SRAM's top
  edge, so their wires wrap round the corner on the edges above.

The incremental update after the repair on global routes then added 3
edges to the first route's overflow.

Fix
---

- The placement density is 0.70. Band A now holds 72.7% of its rows, the
  mouths 48% against 57%, and 27 to 45 multiplexer cells a link remain in
  the mouths. 240 nets cross the west channel at y = 724 um.
- The grid's via stacks from Metal1 to TopMetal1 have at most four cut
  columns, which gives the stripe gcells 12 vertical tracks.
- A keep-out of 20 by 40 um stands at each end of queue 0's pin edge,
  between the side halo and the channel's rows, from 20 um below the SRAM's
  top edge to the band's first row.
- The detailed router starts from a whole global route of the repaired
  netlist, as at the top. The earlier routes' congestion markers are dropped
  before it, so that its report holds its own.

The layer adjustments are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R26
     - R32
   * - first global route of the route stage (edges / tracks over)
     - 27 / 37
     - 0 / 0
   * - after the repair, incremental (edges / tracks)
     - 30 / 40
     - 2 / 2
   * - into detailed routing (edges / tracks)
     - 30 / 40
     - 0 / 0
   * - trial global route of the placed database (edges / tracks)
     - 29 / 40
     - 40 / 40
   * - router violations, first pass / final
     - 155 / 0
     - 117 / 0
   * - antenna diodes before / jumpers after detailed routing
     - 38 / 65
     - 20 / 64
   * - wire length, vias
     - 767,698 um, 88,473
     - 722,052 um, 86,822
   * - placed WNS, TNS / hold (ns)
     - +0.921, 0 / -0.272
     - +1.040, 0 / -0.265
   * - trial global route WNS, TNS (ns)
     - -0.313, -0.47
     - +0.328, 0
   * - clock tree WNS / hold (ns)
     - +0.710 / +0.100
     - +0.372 / +0.100
   * - global routes WNS / hold (ns)
     - +0.453 / +0.100
     - +0.517 / +0.101
   * - routed WNS / hold (ns)
     - +0.720 / +0.064
     - +0.669 / +0.057
   * - ECO WNS / hold (ns), hold cells
     - +0.707 / +0.104, 454
     - +0.655 / +0.137, 292
   * - sign-off setup / hold, slack and electrical only (ns)
     - +0.765 / +0.133
     - +0.708 / +0.148
   * - cell area after ECO (um2), utilization
     - 223,485, 64.4%
     - 222,759, 64.5%
   * - net delay: mean, beyond 25%
     - 8.6%, 21
     - 7.7%, 9
   * - WNS gap (ns, bound 0.150)
     - 0.061
     - 0.347
   * - static IR drop VDD / VSS, flow estimate
     - 0.09% / 0.08%
     - 0.18% / 0.18%

TNS is 0 at every stage but on R26's trial route. The slice's views keep
their pins and obstructions, and only the antenna areas of the pins change.

What failed or is unchecked
---------------------------

- The margin is small. The tightest area, the west channel's mouth, reads
  104% of what detailed routing can fill on the trial route. With two other
  placer seeds the route into detailed routing kept 3 edges and 3 or 4
  tracks, all within 70 um of queue 0's west corner.
- The WNS gap misses its bound. The clock tree stage's hold repair puts a
  delay cell (0.68 ns) on ``g_link[1].u_queue.head_end[8]`` to
  ``queue_words[8]``, which reads +0.372 ns there, and the route stage's
  repair recovers it. In R26 that stage's worst path was a broadcast input,
  at +0.710 ns.
- The trial global route of the placed database (the CI stage) leaves 40
  edges, 39 of them in the 2.8 um column beside the east edges of queues 0
  and 1, with 4 to 6 tracks used of 5.
- The IR drop is the flow's own estimate with the default activity.
  Sign-off was run for slack and electrical rules only: the grid, IR,
  routing, antenna, DRC and LVS checks were not run, and neither was the
  top on the new views.

Tries not taken
---------------

Each was laid out with some or all of the changes above.

- A density of 0.75 congested band A's own west end (20 edges on the
  trial route, 6 into detailed routing).
- Routability-driven placement left 9 edges, 13 tracks into detailed
  routing.
- Cells held out of the mouths by a density cap emptied them and left 2
  edges.
- The north pins spread over the SRAMs' width alone moved the overflow to
  horizontal edges beside queue 0's corners (51 edges).
- The input buffers placed before the timing-driven placement left 17
  edges.

Second round, with the clocked spare flops
------------------------------------------

With the spare flops of R33 on the clock and reset nets, the release 2.0
slice entered detailed routing with 3 edges and 3 tracks over, all at queue
0's west corner. A control layout with the spare flops tied again still
entered with 1 edge, so the spare nets only tipped an area that had no
margin. All layouts of this round were built on 3 threads from the
floorplan. The release 2.0 layout rebuilt that way repeats the 6-thread
figures exactly, and it is the reference below.

Where and why
~~~~~~~~~~~~~

We wrote the guides of the route into detailed routing and counted the
nets on each gcell edge round the corner. The three edges over capacity
belong to one bottleneck, the line x = 136.8 um along queue 0's west edge,
which every net between band A (or queue 0's pins) and the west channel
must cross. Its lowest row, beside the SRAM's top edge, has 14 tracks, the
rows above it 20 to 22. Below y = 770 um the line carried 135 nets for
about 138 tracks. Above y = 777 um each row had 8 to 12 tracks free, but
the nets of the low rows end there or below, and the channel's columns
under the corner were full as well (17 of 17). By function the 135 nets
were:

- link 0's read side (43): the 32 read data bits from queue 0's pins to the
  framer in the west channel, and the read and write pointers, which stand
  in the west channel at y = 430 to 560 um and drive the address pins in
  the middle of queue 0's top edge;
- the crossbar for the bits over the west channel (49): selects and
  broadcast data to multiplexers on the other side of the line, and the
  outputs of links 1 to 3 on their way to bands B and C;
- branches of the constant net that holds the registers without a reset
  out of reset (9);
- hold buffers, clock branches, scan links from the framer to the read
  registers and control between the corners (34).

The constant net is not logic at all. Synthesis ties the ``RESET_B`` pins
of all 1,056 such registers, with the SRAMs' constant-one inputs, to one
tie cell. The timing-driven placement buffered that net into a tree of 290
buffers and inverters up to 29 levels deep, with 26.7 mm of global route,
and the repair after it takes only the SRAM pins off the tree. The repair
reported 1,016 tie cells added and 298 buffers removed behind them, and our
trace of the tie net found::

    _05519_ _10738_/L_HI:sg13g2_tiehi@561.6,404.46 nets 291 depth 29 sinks 1056 {'RESET_B': 1056}

Four of the 15 nets on the worst edge (horizontal at 129.6, 720 um) were
branches of this tree, and it crossed the gcell edges of the corner 67
times.

Fix
~~~

- Each group of up to eight standard-cell pins on a tie net gets a tie cell
  of its own at the group's centre, split by location as the top's reset
  tree is. The groups are formed before the timing-driven placement, so
  that it has nothing to buffer, and formed again after it, because it
  moves the registers of a group apart. The 1,056 pins now hang on 160 tie
  cells.
- The rows under the two corner keep-outs are cut, not only blocked. Their
  rails had a via stack at the TopMetal1 stripe at x = 109.8 um, which left
  12 vertical tracks in the gcells of the corner instead of 17.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - this round
   * - first global route of the route stage (edges / tracks over)
     - 2 / 2
     - 1 / 1
   * - after the repair, incremental
     - 6 / 7
     - 1 / 1
   * - into detailed routing
     - 3 / 3
     - 1 / 1
   * - trial global route of the placed database, tightest area
     - 1 / 1, 108%
     - 0 / 0, 101%
   * - into detailed routing, placer seeds 2, 3, 4, 5 (tracks)
     - 2, 5, 8, 3
     - 1, 2, 3, 4
   * - trial global route, seeds 2, 3, 4, 5 (tracks)
     - 6, 2, 5, 4
     - 2, 3, 0, 4
   * - nets on the line below y = 770 um
     - 135
     - 139
   * - router violations, first pass / final
     - 110 / 0
     - 106 / 0
   * - antenna diodes before / jumpers after detailed routing
     - 12 / 56
     - 12 / 52
   * - routed wire length, vias
     - 732,102 um, 87,014
     - 709,884 um, 85,126
   * - placed WNS / hold (ns)
     - +0.934 / -0.265
     - +1.065 / -0.265
   * - trial global route WNS (ns)
     - +0.201
     - +0.254
   * - clock tree WNS / hold (ns)
     - +0.651 / +0.100
     - +0.760 / +0.100
   * - global routes WNS / hold (ns)
     - +0.625 / +0.101
     - +0.612 / +0.100
   * - routed WNS / hold (ns)
     - +0.653 / +0.069
     - +0.822 / +0.035
   * - ECO WNS / hold (ns), hold cells
     - +0.682 / +0.134, 261
     - +0.793 / +0.104, 499
   * - WNS gap (ns, bound 0.150)
     - 0.002
     - 0.062
   * - cell area placed / after ECO (um2)
     - 204,176 / 222,689
     - 202,416 / 223,505
   * - utilization after ECO
     - 64.5%
     - 64.8%

TNS is 0 at every stage. The tree's nets left the line, but the new
placement put 6 more crossbar outputs, 3 clock branches and 2 hold buffers
on it, so the count there did not fall. The ECO's extra hold cells follow
from a routed hold of +0.035 ns against +0.069 ns, a change of placement.
Every edge still over capacity, in every seed, lies on the line between
y = 720 and 770 um, but for two single edges at the east corner.

Laid out alone on seeds 1 to 3, the local tie cells entered detailed
routing with 2, 1 and 2 tracks over (trial routes 2, 2 and 4), the cut
rows with 32, 0 and 3 (trial routes 0, 43 and 3), and both together with
1, 1 and 2 (trial routes 0, 2 and 3). The tie cells do most of the work,
and the cut rows help only beside them.

What failed or is unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The route into detailed routing still has 1 edge, 1 track over, and the
  other seeds leave 1 to 4 tracks. Over five seeds the overflow falls from
  4.2 to 2.2 tracks on average, but there is no margin. What is left on the
  line is link 0's read side and the crossbar, which this floorplan sends
  round queue 0's west corner.
- The WNS gap holds for the default seed but not for every seed: seed 5
  reads +0.597 ns at the clock tree and +0.813 ns routed (0.216 ns), as
  seed 3 of release 2.0 did (0.274 ns).
- Grid, IR drop, antenna and DRC checks of sign-off were not run. The grid
  changes only where the keep-outs hold no cells.

Tries not taken
~~~~~~~~~~~~~~~

- Two cut columns instead of four between rails and stripes: 0 edges into
  detailed routing with the default seed, but 4, 1, 3 and 8 tracks with
  seeds 2 to 5.
- The SRAMs' constant pins grouped as well: the repair splits them again
  pin by pin (824 added), and 2 edges were left.
- Scan chains stitched after the timing-driven placement, which would take
  the five scan links off the line: the stitch script leaves the old nets
  of the scan output ports behind, and writing the netlist stops.
- More rounds of the global route: it ends by itself once the edges over
  capacity have free tracks, after 6 of 200 rounds.

Link 0's queue pointers beside the address pins, or bits 13 to 16 of the
crossbar moved to the east half of the north edge, would take 12 to 16
nets off the line. Both change the floorplan of the partition, and the
second the top's as well, so neither was tried.

Third round: a gap under the TopMetal1 stripe
---------------------------------------------

The line x = 136.8 um along queue 0's west edge still carried 138 nets on
about 138 tracks. Moving queue 0's read pointers beside its address pins
did not help (138 nets instead of 139, and the pointers' next-state logic
stayed in the west channel). A TopMetal1 VDD stripe runs just east of the
line, and each rail of band A has a via stack under it that takes
horizontal tracks, so we cut band A's lowest 15 rows under that stripe.
On the layout of the second round this gave 0 edges into detailed routing
for the default seed, and 0, 3, 2 and 3 tracks for four other seeds, within
the seeds' spread.

It was not adopted. On release 2.0's netlist with the transition limits of
R34, the slice entered detailed routing with 1 edge 1 track over with the
gap and with none without it (R37), so the gap is not the cause of what is
left. What is left on the line is the slice's own traffic round queue 0's
west corner, and the margin stays thin on other seeds.
