Correlation record
==================

The specification sets two flow figures, which must hold at both levels:

- Net delay. The pre-route delay estimates of the 1,000 longest nets must
  lie within 10% of their extracted values after routing on average, and
  none beyond 25%.
- WNS. The post-CTS setup WNS, less the flow's stage margin, must lie within
  150 ps of the routed, extracted WNS, and no endpoint that met post-CTS
  timing with its margin may fail after routing.

Run R45, the clean rebuild of release 2.1 from commit ``2a024b6``, reads
both figures on the layout that is delivered. Its slice is release 2.0's,
byte-equal to R42's, and reads the same figures. The WNS figure holds at
both levels: gap 0.053 ns in the slice and 0.047 ns at the top, with no
endpoint failing only after routing (R37's top had missed it, 0.273 ns
with three backbone input registers; R40 found and fixed the cause, Release
2.0 below). The net-delay figure misses at both levels: the slice meets its
mean (7.1%) but has 8 nets beyond 25% (21 in release 1.1), and the top
reads 15.5% with 177 nets beyond 25% (17.9% with 241 on release 2.0's
layout, R42). The misses stand in ``signoff/pending``. Release 1.1's layout
(R26) held the WNS figure at both levels (0.061 and 0.058 ns) and read 8.6%
with 21 nets in the slice and 10.2% with 49 at the top. Every table below
names its run. The distribution tables are generated, and are replaced
whole when the check runs again; those below are R26's.

Method
------

Both figures come from ``scripts/correlation.tcl``, run by ``make
check-correlation-LEVEL`` (``mk/checks.mk``) in three sessions of the layout
tool, as the project checks note describes (Flow figures).

.. list-table::
   :header-rows: 1

   * - item
     - net delay
     - WNS
   * - estimate
     - placement wires priced per um of signal net at the typical corner,
       capacitance times 1.12 at the slow corner. The slice takes the
       layers' own resistance and its own capacitance (0.472 ohm/um,
       0.147 fF/um, R21 and R22), the top its own values (1.16 ohm/um,
       0.190 fF/um, chosen on the routed top in R14)
     - the same estimate, clocks propagated, constraints read again on the
       estimated wires so that the port delays move to the mean clock
       arrival
   * - read at
     - the netlist entering detailed routing (``10_pre_route``)
     - the clock tree stage (``9_cts``)
   * - compared with
     - the routed stage (``10_route``), extracted with the kit's rules at
       the slow corner
     - the same routed, extracted stage
   * - figure
     - a net's delay is its driver's slowest arc into the net plus its
       slowest wire to a load, and the error is (estimate - extracted) /
       extracted
     - post-CTS WNS less the clock tree stage's setup margin, 0.05 ns in
       the slice and 0.10 ns at the top, against routed WNS
   * - population
     - the longest signal nets by half-perimeter, clock nets left out, of
       which the 1,000 longest that routing left with the same driver and
       loads
     - every setup endpoint timed at both stages

The check writes each compared net and endpoint to ``compared_nets.tsv``
and ``compared_endpoints.tsv`` beside its estimate tables in
``build/checks/correlation_LEVEL/``. ``tclsh scripts/correlation_table.tcl
LEVEL [FOLDER]`` turns them into the distribution tables below. The tables
of R26 were made from that run's own check folder.

Results
-------

Run R26 (``make check-correlation-LEVEL``):

.. csv-table::
   :header: figure, link_slice, piautos_roc, bound

   "net delay, mean error", 8.6%, 10.2%, 10%
   "net delay, signed mean error", -5.8%, -3.0%,
   "net delay, nets beyond 25%", 21, 49, 0
   "longest nets skipped, changed by routing or untimed", "0, 53", "19, 7",
   post-CTS WNS (ns), 0.708, 0.280,
   stage margin (ns), 0.05, 0.10,
   post-CTS WNS less margin (ns), 0.658, 0.180,
   routed WNS (ns), 0.720, 0.238,
   WNS gap (ns), 0.061, 0.058, 0.150
   endpoints failing only after routing, 0, 0, 0

Setup WNS at each stage, slow corner, against the stage's repair margin
(run R26, the flow's stage reports). The sign-off row is from the sign-off
command, with the kit's extraction at every corner.

.. csv-table::
   :header: stage, setup margin (ns), link_slice WNS (ns), piautos_roc WNS (ns)

   placement (``7_place``), 0.35, +0.921, -0.514
   clock tree (``9_cts``), "0.05 in the slice, 0.10 at the top", +0.710, +0.280
   global routes in the route stage (``10_grt``), 0.10, +0.453, -0.260
   routed (``10_route``), 0.03, +0.720, +0.238
   ECO (``11_eco``), 0.03, +0.707, +0.225
   sign-off, 0, +0.765, +0.301

At both levels the timing on the global routes of the route stage reads
below the routed result, by 0.27 ns in the slice and 0.50 ns at the top,
and the WNS figure does not read that stage. At the top the repair on the
global routes left -0.260 ns, 0.36 ns short of its margin, on intake and
admission paths of about 40 gates, and the routed, extracted top read
+0.238 ns. Since R25 the top's repairs pay up to 20% of area for 1% of
period, which took the routed top from -0.032 to +0.238 ns on the same
slice (Layout flow, Routing).

Sign-off reads the top at +0.301 ns where the flow's ECO reads +0.225 ns on
the same database. The flow's timer was the slower of the two on every
release layout up to release 1.2 (+0.084 against +0.323 ns in R24). Run R35
found the causes, and the next section gives them with the corrected
figures. Since then the two agree within a few ps at both levels (Release
2.1 below).

Flow timer against sign-off
---------------------------

Run R35 timed release 1.2's layout (the top with the lock filter, on
release 1.1's slice) item by item in the flow's sessions and in sign-off's
reports. Uncertainty, CRPR and the 5% derates were the same on both sides,
and the clock arrivals differed only through the loads below. Two inputs
differed:

- Cell views. The flow timed with the kit's standard-cell Liberty, whose
  input pins carry a capacitance range (on average 12% above and 10% below
  nominal). The timer loads a late edge with the top of the range and an
  early edge with the bottom. Sign-off times with the stock platform's copy
  of the same cells, whose ranges are the nominal value and whose timing
  tables differ from the kit's by less than 0.7%. On link 6's liveness path
  the loads of its 42 cells read 6% heavier on average (up to 16%), and the
  path lost 277 ps.
- Extraction. The flow's extractor read about 0.11 fF more at every pin
  than OpenROAD's with the same rules (2.4% of the slice's capacitance,
  10% on nets under 5 fF, under 0.5% on nets over 50 fF). On the liveness
  path that cost a further 54 ps, and in the slice 5 ps.

Since R35 the technology set-up writes the kit's Liberty files less their
range lines, which the flow times with, and the routed stages extract with
OpenROAD's extractor on the stage's DEF. The flow's SPEF is then sign-off's
apart from its date line, at both levels (Technology set-up, Liberty for
timing and Wire parasitics).

Worst slack on release 1.2's layout, setup at the slow corner and hold at
the fast one, in ns:

.. csv-table::
   :header: reading, "top, setup", "top, hold", "slice, setup", "slice, hold"

   sign-off (R29), +0.306, +0.063, +0.765, +0.133
   "flow before, final stage report", +0.156, +0.053, +0.707, +0.104
   "flow before, flat timing check", +0.156, +0.054, ,
   "flow after, final stage report", +0.257, +0.062, +0.763, +0.133
   "flow after, flat timing check through the views", +0.257, +0.063, ,
   "flow after, flat timing check flat", +0.270, +0.063, ,

The final stage reports load both corners in one session, as the flow
does. The slice's reads its constraints on the wires of the stage before,
as its ECO round does, and gives +0.765 ns with them read again behind the
new extraction. Endpoint by endpoint against sign-off's own list, after the
change, each corner in a session of its own:

.. csv-table::
   :header: endpoints, level, check, count, "flow - sign-off (ps), mean", "min, max"

   registers and slice pins, top, setup, "17,730", -0.3, "-267, +12"
   "the same, sign-off slack under 1 ns", top, setup, 739, -0.8, "-3.6, +11.0"
   registers and slice pins, top, hold, "17,721", -0.1, "-49, +2"
   output ports, top, setup, 354, -149, "-175, 0"
   output ports, top, hold, 354, -41, "-72, 0"
   recovery, top, setup, "5,334", +11.4, "-1, +13"
   registers, slice, setup, "4,252", -0.2, "-2.9, +0.9"
   registers, slice, hold, "4,252", 0.0, "-23, +1"
   output ports, slice, setup, 95, -73, "-80, -42"
   output ports, slice, hold, 95, -31, "-34, -18"

Three differences remain, none of them optimistic where slack is small:

- Output ports. An output delay counts from a reference register's clock
  (Constraints, Port budgets). At capture the flow's timer takes that
  register's early arrival and credits the clock reconvergence, where
  sign-off takes its late arrival. With 5% derates on a 2 ns tree the flow
  reads output ports up to 0.18 ns short of sign-off. That sets the
  top's flow WNS on ``scan_out[15]`` (+0.257 against +0.430 ns), while
  sign-off's worst is ``scan_in[13]`` into ``u_slice3``, which the flow
  reads at +0.3055 against +0.3056 ns. The constraints stay as they are,
  so the flow repairs output ports with more than its margin.
- Recovery at the top reads 11 to 13 ps better in the flow. Every recovery
  endpoint has 2.6 ns or more.
- The lock filter's OR gates are spare muxes with the select joined to
  one data input. The Liberty gives the select a default arc and a
  conditional one, and the flow's timer reads the conditional arc (0.82 ns
  behind a 1.5 ns input slew) where sign-off reads the default (0.59 ns).
  The 16 filter flops read 0.14 to 0.27 ns worse in the flow, with 1.6 ns
  or more of slack. 48 hold endpoints read up to 49 ps worse, with 0.29 ns
  or more.

Release 1.1's top (R26), extracted and timed the same way, reads +0.262 ns
of setup and +0.062 ns of hold in the flow's final stage report against
sign-off's +0.301 and +0.063 ns. Its worst setup is again ``scan_out[15]``,
and ``scan_in[13]`` reads +0.30 ns.

Net classes
-----------

Each net takes the first class whose rule it meets:

.. list-table::
   :header-rows: 1

   * - class
     - rule
   * - backbone hop
     - driven by a stage-one backbone buffer (TopMetal2 over the slices)
   * - into a slice
     - a load on a slice pin (broadcast, grants, resets)
   * - SRAM input
     - a load on a queue SRAM pin
   * - port
     - driven by an input port buffer, or a load on an output port buffer
   * - register output
     - driven by a flip-flop
   * - repair buffer
     - driven by a buffer or inverter that timing or design repair added
   * - logic
     - any other net

Half-perimeter length is that of the pins' bounding box on the placed
netlist. The routed length counts every wire of the routed net, so it also
grows with the number of loads.

Distributions in the slice
--------------------------

Run R26.

.. Generated by scripts/correlation_table.tcl from the flow-figure check of link_slice.

.. csv-table::
   :header: half-perimeter length, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   under 250 um, 596, 8.3%, -7.2%, 6, 1.07
   250 to 500 um, 307, 8.8%, -3.6%, 8, 1.47
   500 to 1000 um, 94, 10.4%, -3.6%, 7, 1.17
   1000 to 1500 um, 3, 6.2%, -6.2%, 0, 1.25
   all, 1000, 8.6%, -5.8%, 21, 1.20

.. csv-table::
   :header: class, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   SRAM input, 7, 8.6%, -1.7%, 0, 1.01
   logic, 178, 8.9%, -6.2%, 3, 1.47
   port, 60, 5.6%, -3.3%, 1, 1.44
   register output, 344, 6.9%, -3.0%, 4, 1.12
   repair buffer, 411, 10.5%, -8.3%, 13, 1.12

.. csv-table::
   :header: "single-load nets, routed length / half-perimeter", nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   under 1.05, 117, 7.5%, -3.3%, 2, 1.01
   1.05 to 1.3, 22, 8.8%, -6.6%, 1, 1.14
   1.3 and over, 89, 12.1%, -9.9%, 6, 2.21

.. csv-table::
   :header: net, class, loads, length (um), routed (um), estimate (ps), extracted (ps), error

   ``net2366``, repair buffer, 1, 190, 357, 272.6, 432.4, -37.0%
   ``g_link[1].u_select.select_valid``, register output, 3, 819, 820, 968.1, 714.4, +35.5%
   ``net1334``, repair buffer, 2, 254, 523, 218.6, 327.5, -33.3%
   ``net2461``, repair buffer, 2, 432, 574, 562.5, 828.5, -32.1%
   ``net2362``, repair buffer, 1, 592, 893, 150.4, 217.3, -30.8%
   ``net4720``, repair buffer, 1, 497, 760, 536.8, 771.8, -30.4%
   ``net1337``, repair buffer, 2, 268, 556, 220.8, 314.9, -29.9%
   ``net4743``, repair buffer, 1, 702, 705, 741.6, 574.6, +29.1%
   ``net4726``, repair buffer, 5, 170, 192, 415.2, 584.8, -29.0%
   ``g_link[0].u_select.select_data[26]``, register output, 2, 134, 383, 437.1, 605.7, -27.8%

.. csv-table::
   :header: from post-CTS to routed (0.05 ns margin), endpoints, post-CTS slack under 1.0 ns

   gained slack, 1660, 413
   lost up to the margin, 1892, 91
   lost one to two margins, 653, 5
   lost over two margins, 1106, 2
   all, 5311, 511

.. csv-table::
   :header: figure, value

   post-CTS slack below the margin, 0
   "met post-CTS with the margin, fail after routing", 0
   largest loss under 1.0 ns, "0.128 ns, ``alloc_region_q[2]$_DFF_PN0_/D`` (0.911 to 0.783 ns)"

Distributions at the top
------------------------

Run R26.

.. Generated by scripts/correlation_table.tcl from the flow-figure check of piautos_roc.

.. csv-table::
   :header: half-perimeter length, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   1000 to 1500 um, 698, 9.7%, -4.0%, 30, 1.22
   1500 to 2000 um, 155, 12.6%, -2.6%, 14, 1.19
   2000 to 3000 um, 19, 9.3%, -5.1%, 0, 1.28
   3000 um and over, 128, 10.4%, +2.2%, 5, 1.00
   all, 1000, 10.2%, -3.0%, 49, 1.19

.. csv-table::
   :header: class, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   backbone hop, 128, 10.4%, +2.2%, 5, 1.00
   into a slice, 380, 11.4%, -6.5%, 24, 1.28
   logic, 10, 11.0%, -4.5%, 0, 1.17
   port, 13, 18.1%, +18.1%, 3, 1.04
   register output, 3, 4.0%, -1.5%, 0, 1.23
   repair buffer, 466, 9.0%, -2.1%, 17, 1.17

.. csv-table::
   :header: "single-load nets, routed length / half-perimeter", nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   under 1.05, 88, 7.0%, +3.7%, 3, 1.03
   1.05 to 1.3, 95, 8.0%, -1.5%, 3, 1.14
   1.3 and over, 21, 13.2%, -12.4%, 1, 1.44

.. csv-table::
   :header: net, class, loads, length (um), routed (um), estimate (ps), extracted (ps), error

   ``net17813``, repair buffer, 3, 1623, 1636, 704.3, 405.9, +73.5%
   ``net13955``, repair buffer, 1, 1636, 1803, 882.8, 532.9, +65.6%
   ``net4218``, into a slice, 5, 1856, 1907, 706.2, 461.6, +53.0%
   ``u_backbone.west_stage_q[88]``, backbone hop, 1, 4060, 4061, 571.8, 380.6, +50.3%
   ``u_backbone.west_stage_q[66]``, backbone hop, 1, 4060, 4061, 569.4, 391.4, +45.5%
   ``u_backbone.west_stage_q[127]``, backbone hop, 1, 4060, 4070, 570.3, 392.8, +45.2%
   ``net22574``, repair buffer, 1, 1263, 1273, 582.5, 404.1, +44.1%
   ``u_backbone.west_stage_q[77]``, backbone hop, 1, 4060, 4062, 572.1, 401.3, +42.5%
   ``net22984``, repair buffer, 1, 1952, 2013, 897.3, 634.2, +41.5%
   ``net11882``, repair buffer, 1, 1309, 1317, 662.2, 476.6, +38.9%

.. csv-table::
   :header: from post-CTS to routed (0.10 ns margin), endpoints, post-CTS slack under 1.0 ns

   gained slack, 15343, 764
   lost up to the margin, 5612, 113
   lost one to two margins, 1158, 74
   lost over two margins, 1271, 25
   all, 23384, 976

.. csv-table::
   :header: figure, value

   post-CTS slack below the margin, 0
   "met post-CTS with the margin, fail after routing", 0
   largest loss under 1.0 ns, "0.409 ns, ``g_intake[12].u_intake.request_start_q$_DFF_PN0_/D`` (0.961 to 0.552 ns)"

Reading the tables
------------------

In the slice (R26) the estimate reads 5.8% low overall, and every class
but the repair buffers (10.5%) stays under 10% on average. Of the 21 nets
beyond 25%, 19 are estimated low (-25.4% to -37.0%), 14 of them routed 1.3
to 2.9 times their half-perimeter, and 2 are estimated high, both straight
(``select_valid`` of one link's selector and one repair buffer's net). Thirteen
are nets of repair buffers, one is an input buffer's and none is an SRAM
input. The input buffers of R25 moved every cell of the slice. On R24's
layout, without them, 11 nets lay beyond 25%, 8 of them low.

At the top (R26) the signed mean is -3.0%, and the backbone hops read 2.2%
high. The 49 nets beyond 25% are of two kinds:

- 20 are estimated low (-25.5% to -35.5%), and all are routed 1.3 times
  their half-perimeter or more, most of them broadcast nets into a slice.
- 29 are estimated high (+25.2% to +73.5%), and 26 of them are routed
  within 1.15 times their half-perimeter: nets of repair buffers, backbone
  hops, port nets and nets into a slice. R14 found the straight nets beyond
  25% to have few neighbours, which a per-um value chosen for the smallest
  signed error over all 1,000 nets prices too high.

The nets into a slice read 11.4% on average and hold 24 of the 49; the mean
error of the whole top is 10.2%, just over its bound. Single-load nets
routed 1.3 times their half-perimeter or more read 12.4% low on average.

The top's figures move from layout to layout more than the slice's. On the
layouts of R22 to R25, which differ in the SRAM pairs' spacing, the slice's
input buffers, a row of spare cells or the repair price, the top read 9.2%
to 12.1% with 44 to 91 nets beyond 25%. Most of the spread is in the
broadcast nets into the slices, which the router detours or not.

The WNS figure holds at both levels. In the slice the clock tree stage
reads 0.708 ns against 0.720 ns routed, and with the slice's 0.05 ns margin
the gap is 0.061 ns. At the top the clock tree stage reads 0.280 ns, which
less the 0.10 ns margin is 0.180 ns, against 0.238 ns routed, a gap of
0.058 ns. 25 endpoints with less than 1 ns post-CTS lost more than two
margins, the most 0.409 ns (``g_intake[12].u_intake.request_start_q``,
0.961 to 0.552 ns), and none failed. On earlier layouts of the same margins
the top's gap ran from 0.016 to 0.185 ns (R16 to R25), since the routed WNS
is set by where the repair on the global routes ends, so the figure is met
here and not held on every layout.

Attempts
--------

Each attempt changed the estimate, the stage that it is read at, or the
layout that it is compared with. Figures are mean error and nets beyond 25%
for the net-delay figure, and the WNS gap for the other.

.. csv-table::
   :header: run, change, link_slice net delay, piautos_roc net delay, "WNS gap, slice / top (ns)", outcome

   "R05, first routed top (in R06)", "mean of Metal2 and Metal3 (0.44 ohm/um, 0.180 fF/um), nets read at the clock tree stage, 0.15 ns margin", "8.1%, 47", "12.1%, 106", 0.145 / 0.095, net delay missed at both levels
   R06, "per-um values fitted on the routed slice, separate build", "7.1%, 22", not run, 0.167 / not run, "slice still beyond 25% on 22 nets, and the 0.15 ns margin now breaks the WNS bound"
   R08, "top routed, nets read at the clock tree stage", , "457 of 1,000 nets unchanged, not judged", 0.191 (top), repair and antenna cells changed the longest nets before routing
   R09, "fit of R06 adopted, nets read on the netlist entering routing, margins 0.10 ns (slice) and 0.35 ns (top)", "7.3%, 14", "20.8%, 324", 0.094 / 0.130, "WNS figure met, net delay missed, adopted"
   "R09, other estimate", the router's forecast from the kit's extraction rules, "6.2%, 3", "13.8%, 152", not read, "closest, but one capacitance for both corners, not adopted"
   "R09, other estimate", global routes with the router's forecast, "7.3%, 26", "16.2%, 175", not read, not adopted
   R11, "per-um values fitted on the routed top (1.228 ohm/um, 0.204 fF/um), top margin 0.35 ns", , "9.5%, 49", 0.200 (top), "mean met, WNS figure missed, 0.029 ns of setup left after the ECO, not adopted"
   R11, "the same, top margin 0.15 ns", , "10.6%, 78", 0.171 (top), not adopted
   R12, "clean rebuild of the R09 flow", "7.3%, 14", "20.8%, 324", 0.094 / 0.130, as R09
   R13, "slice only, eight layouts: Metal5 over each SRAM kept for its straps, so that no signal crosses an SRAM", "from 7.3%, 14 to 7.1%, 11", not run, "from 0.094 to 0.132 (slice)", "adopted. Halo keep-outs and capacity cuts made the router detour other nets"
   R14, "top only, 18 layouts on the R13 slice: margins beside the slices closed to strip logic, placement density 0.45, the top's own wire values (1.16 ohm/um, 0.190 fF/um) with a 0.10 ns clock tree margin, a whole global route after repair, each ``scan_out`` behind its buffer", , "from 20.1%, 283 (R12 flow on the R13 slice) to 9.9%, 63", "from 0.241 to 0.016 (top)", "mean met, 63 nets beyond 25%, adopted"
   R16, "clean rebuild of the R13 slice and the R14 top", "7.1%, 11", "9.9%, 63", 0.132 / 0.016, as R13 and R14
   "R21, offline", "the layers' own values: per direction from placement, with and without cuts per mm", "7.5%, 3 and 7.4%, 3", "10.6%, 88 and 11.3%, 95", 0.124 / 0.285 and 0.125 / 0.302, "WNS bound broken at the top, not adopted"
   "R21, offline", "nets read on the global routes, each layer at the level's neighbour share, 20 ohm a cut", "6.2%, 6", "16.0%, 105", 0.112 / 0.016, "the backbone hops' global routes leave TopMetal2, not adopted"
   R22, "top only, repeaters every 1,000 um on the top's own nets", , "12.6%, 108", 0.029 (top), "worse at every count, not adopted"
   R22, "top only, queue-count and lock-loss registers fenced above the slice pins they take, with a planned reset tree", , "9.6%, 50", 0.081 (top), adopted
   R22, "top only, global-route capacity from the detailed router's track use, alone and with the fences and TopMetal2 at 0", , "12.0%, 88 and 11.4%, 72", 0.103 and 0.042 (top), "mean missed, not adopted"
   R22, "slice only, the layers' own resistance and the slice's capacitance (0.472 ohm/um, 0.147 fF/um)", "7.3%, 6", , 0.123 (slice), adopted
   R22, "the adopted changes with the spare cells, constraints read behind the wires in every ECO round, the slice's clock tree margin at 0.05 ns", "7.6%, 7", "9.5%, 44", 0.011 / 0.111, "adopted, release 1.1"
   R23, "clean rebuild of commit ``752b028``", "7.6%, 7", "9.5%, 44", 0.011 / 0.111, "as R22, but the abutted SRAM pairs broke the kit's spacing rules"
   R24, "clean rebuild of commit ``284ecbd``, the SRAM pairs 2.52 um apart", "8.8%, 11", "9.7%, 47", 0.137 / 0.185, "first landing of release 1.1, WNS figure missed at the top"
   R25, "every slice input buffered at its pin, a spare row at the strip's foot", "8.6%, 21", "10.4%, 61", 0.061 / 0.140, "adopted for the views' agreement; 14 top endpoints failed only after routing"
   R25, "the same with a slew limit at 60% of the library's for every repair", "8.8%, 19", "11.6%, 101", 0.016 / 0.105, "flat setup -0.018 ns, not adopted"
   R25, "the same with the top's repairs at 20% of area for 1% of period", "8.6%, 21", "10.2%, 49", 0.061 / 0.058, "adopted"
   R26, "clean rebuild of commit ``2beb8cc``", "8.6%, 21", "10.2%, 49", 0.061 / 0.058, "released"

R06 showed that a per-um value fitted on routed wires clears most of the
error but not its spread. R08 showed that the top's clock tree stage adds
too many cells to compare its longest nets with the routed ones, so R09
reads the nets on the netlist that enters routing. The router's forecast
comes closest at both levels, but gives the slow and the fast corner the
same capacitance (0.1287 and 0.1297 pF on one net, against 0.1683 and
0.1346 pF with sign-off's corner spread), so the flow would repair setup
on 12% too little capacitance. R11 fitted the top on its own routed wires,
which brought the mean to the bound but moved the miss to the WNS figure
and left the layout with little setup slack. R13 and R14 changed the
layout instead of the estimate. In the slice, keeping signals off the
SRAMs removed the nets that ran alone over them. At the top, a looser
placement with the margins closed to strip logic cured part of the
detours, and the top's own wire values with a matching clock tree margin
removed the bias while keeping the WNS figure.

What now limits the figure at both levels is the two kinds of net that one
per-um value cannot follow together. Nets that the router detours read
low, and straight nets with few neighbours read high. In the slice (R26) 19
of the 21 read low, 14 of them detoured, and 2 read high. At the top 20 of
the 49 are detours and 29 read high, 26 of them straight nets across the
strip. Keeping wires out of the halos (R13) made
the router detour other nets, and bounding the length of long nets (R14)
lengthened the nets with several loads and cost routed setup, so neither
was adopted.

R21 built the estimate from the layers' own R and C instead of per-um fits.
The extracted resistance is the layers' own plus 20 ohm a cut, and the cuts
grow with the length of a run through occupied tracks, from 5 to 38 per mm
between nets of the same length at the top. Values per um, per direction or
not, trade the straight nets against the detoured ones as before. The
global routes, which ``CORRELATION_WIRES=global_routing`` has the check read
on ``10_pre_route``, follow the detours (nets routed 1.3 times their
half-perimeter read +1.7% at the top against -16.0%) and give the slice 6
nets beyond 25%. At the top the global routes of 106 of the 128 backbone
hops leave TopMetal2, which the detailed router keeps to, and the hops read
65% high. They leave it even with TopMetal2 fully open to the global router. With
the hops priced on their layer the top would read 8.5% with 29 nets beyond
25%, so the global routes become the better estimate at both levels once
the nets given their own layers are priced on them.

R22 changed the layout at the causes that R13, R14 and R21 had left.
Repeaters on the top's long nets made the figure worse at every count,
because the nets that the estimate misses differ from their neighbours of
the same length in cuts and neighbours, not in length. Fencing the
queue-count and lock-loss registers above their slice pins took most of
their nets out of the misses, and needed the planned reset tree to meet
their recovery. Global-route capacity taken from the detailed router's
track use straightened the routes, but the top's per-um values carry the
cut density of the old routing, so they read the straighter nets high. In
the slice the layers' own resistance follows the straight nets along the
halos and on Metal5. The spare cells went in at the same time, and between
layouts of the same flows the top's figure moved by up to 2.7 points of
mean error and 37 nets (R22). With the slice's new estimate its clock tree
stage moved against the routed layout, and its setup margin at that stage
was derived again as 0.05 ns (Technology set-up, Margins by stage). R23
rebuilt the adopted flows from a clean clone and read the same figures. Its
DRC found the SRAMs of each back-to-back pair too close, and the pairs now
stand 2.52 um apart. No flow setting changed with the gap, but the slice's
net-delay figure moved to 8.8% with 11 nets, the top's to 9.7% with 47, and
the top lost 0.285 ns of setup from its clock tree stage to routing, more
than its 0.10 ns margin covers (R24). R25 buffered every slice input at its
pin for the views' sake, which moved the slice's figure to 8.6% with 21
nets, and raised the price that the top's repairs may pay in area, which
took the top's routed setup from -0.032 to +0.238 ns and its WNS gap to
0.058 ns. A slew limit tighter than the library's, aimed at the weak gates
on long wires behind the worst-predicted paths, buffered the long nets as
R22's repeaters did and did as badly.

Release 2.0
-----------

Items c and d of release 2.0 moved both figures, and the transition limits
of R34 moved them most.

.. list-table::
   :header-rows: 1

   * - layout
     - slice: mean, beyond 25%, WNS gap
     - top: mean, beyond 25%, WNS gap
   * - R26, release 1.1
     - 8.6%, 21, 0.061 ns
     - 10.2%, 49, 0.058 ns
   * - Revision B on release 1.1's scripts (R37, first layout)
     - 8.6%, 21, 0.061 ns
     - 9.6%, 47, 0.002 ns
   * - R32, R33, R35 (R37, I1)
     - 8.1%, 13, 0.052 ns
     - 12.7%, 103, 0.399 ns
   * - with R34 (R37, I3)
     - 7.1%, 8, 0.053 ns
     - 13.2%, 120, 0.305 ns
   * - R38 on I1's sources
     - not run again
     - 12.7%, 68, 0.126 ns
   * - release 2.0 (R37)
     - 7.1%, 8, 0.053 ns
     - 17.6%, 218, 0.273 ns, 3 endpoints failing only after routing
   * - release 2.0 with R40 (R42)
     - 7.1%, 8, 0.053 ns
     - 17.9%, 241, 0.049 ns, none failing only after routing

- The flow's timer now reads what sign-off reads (R35). The flow's own
  extractor had read about 0.11 fF more per pin than OpenROAD's, and the
  wire estimate's per-um values had been fitted to it (R14, R22), so with
  OpenROAD's extraction the estimate read the top's longest nets and paths
  high: the clock tree stage's WNS stood 0.3 ns under routed timing (I1).
  R38 fitted the top's values again on the nets of the paths near failing
  (1.05 ohm/um, 0.175 fF/um), which brought the gap to 0.126 ns on its own
  layout. The slice kept its values, and its figures improved with its
  global route (R32).
- The transition limits cut the strip's long nets into buffered pieces, so
  the 1,000 longest nets of the top are shorter (median 950 um against
  1,368 um in R34) and more of them are detoured nets that the estimate
  reads low. The signed mean went from -6.2% (I1) to -14.4% (R37).
- The global route that item c did not clear at the top (351 tracks into
  detailed routing, R37) detours a clock branch too: it read the west-margin
  backbone registers' clock 1.03 ns later than routing did (2.85 against
  1.82 ns), and the repair on the global routes put hold delay cells on
  their input paths for that. After routing those paths read -0.022 ns,
  and 0.030 ns after the ECO rounds, which sign-off reads as well. R40
  found the cause: the clock buffer stood in the margin's last partial
  gcell beside slice 0, which has no horizontal capacity, and the global
  route took its 25 um input net over 560 um. With those strips kept free
  of cells and the global routes on the tracks (R40, R42), the repair on the
  global routes added 1,101 hold cells instead of 1,555, the clock tree
  stage's WNS less its margin (0.394 ns) stands 0.049 ns under routed timing
  (0.443 ns), and no endpoint fails only after routing: the WNS figure holds
  at both levels again. The net-delay figure did not move (17.9%, 241 nets
  beyond 25%).

Release 2.1
-----------

Release 2.1 (R45) lays out the top again from Revision C's RTL with
release 2.0's flow, and keeps release 2.0's slice, whose figures are R42's.
No setting of the wire estimate, the margins or the repairs changed. The
clock tree stage now also treats the spare flops (Layout flow, Spare
cells).

.. list-table::
   :header-rows: 1

   * - layout
     - slice: mean, beyond 25%, WNS gap
     - top: mean, beyond 25%, WNS gap
   * - release 2.0 (R42)
     - 7.1%, 8, 0.053 ns
     - 17.9%, 241, 0.049 ns
   * - release 2.1 (R45)
     - 7.1%, 8, 0.053 ns (unchanged)
     - 15.5%, 177, 0.047 ns, none failing only after routing

At the top the clock tree stage's WNS less its 0.10 ns margin reads
0.485 ns against 0.532 ns routed, and the signed mean of the net-delay
error is -12.0% (R42: -13.8%). Of the 177 nets beyond 25%, 157 are
estimated low, 124 of them routed 1.3 times their half-perimeter or more,
and 20 are estimated high (R42: 215 low, 128 of them detoured, and 26
high). The 1,000 nets are as long as before (median 1,026 um against
1,014 um in R42). Between layouts of the same flows the top's figure moved
by up to 2.7 points of mean error in R22, so we take the 2.4 points gained
here as that spread rather than as a gain of release 2.1.

The flow's timer and sign-off agree within a few ps at both levels. Worst
slack, setup at the slow corner and hold at the fast one, in ns:

.. csv-table::
   :header: layout, reading, "top, setup", "top, hold", "slice, setup", "slice, hold"

   "release 2.1 (R45)", "flow, final stage report", +0.333, +0.062, +0.745, +0.127
   "release 2.1 (R45)", sign-off, +0.334, +0.061, +0.741, +0.126
   "release 2.0 (R42)", "flow, final stage report", +0.159, +0.054, +0.745, +0.127
   "release 2.0 (R42)", sign-off, +0.157, +0.055, +0.741, +0.126

At the top the worst setup endpoint is the same in both readings,
``scan_in[8]`` into ``u_slice1/scan_in[1]``.

