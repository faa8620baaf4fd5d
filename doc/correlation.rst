Correlation record
==================

The specification sets two flow figures, which must hold at both levels:

- Net delay. The pre-route delay estimates of the 1,000 longest nets must
  lie within 10% of their extracted values after routing on average, and
  none beyond 25%.
- WNS. The post-CTS setup WNS, less the flow's stage margin, must lie within
  150 ps of the routed, extracted WNS, and no endpoint that met post-CTS
  timing with its margin may fail after routing.

At run R23, the clean rebuild of both levels from commit ``752b028`` for
release 1.1, the WNS figure holds at both levels. The net-delay figure meets
its mean at both levels and misses its second bound at both, with 7 nets
beyond 25% in the slice and 44 at the top. The miss stands in
``signoff/pending``. Every table below names its run. The distribution
tables are generated, and are replaced whole when the check runs again.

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
of R23 were made from that run's own check folder.

Results
-------

Run R23 (``make check-correlation-LEVEL``):

.. csv-table::
   :header: figure, link_slice, piautos_roc, bound

   "net delay, mean error", 7.6%, 9.5%, 10%
   "net delay, signed mean error", -3.9%, -1.8%,
   "net delay, nets beyond 25%", 7, 44, 0
   "longest nets skipped, changed by routing or untimed", "0, 67", "4, 6",
   post-CTS WNS (ns), 0.682, 0.352,
   stage margin (ns), 0.05, 0.10,
   post-CTS WNS less margin (ns), 0.632, 0.252,
   routed WNS (ns), 0.643, 0.141,
   WNS gap (ns), 0.011, 0.111, 0.150
   endpoints failing only after routing, 0, 0, 0

At both levels the check reads the clock tree stage at the WNS of the
stage's own report in the table below.

Setup WNS at each stage, slow corner, against the stage's repair margin
(run R23, the flow's stage reports). The sign-off row is from the sign-off
command, with the kit's extraction at every corner.

.. csv-table::
   :header: stage, setup margin (ns), link_slice WNS (ns), piautos_roc WNS (ns)

   placement (``7_place``), 0.35, +0.804, +0.458
   clock tree (``9_cts``), "0.05 in the slice, 0.10 at the top", +0.682, +0.352
   global routes in the route stage (``10_grt``), 0.10, +0.586, -0.285
   routed (``10_route``), 0.03, +0.643, +0.141
   ECO (``11_eco``), 0.03, +0.647, +0.141
   sign-off, 0, +0.680, +0.522

At the top the timing on the global routes of the route stage reads
0.43 ns below the routed result, and the WNS figure does not read that
stage. The ECO leaves the top's setup WNS as it was and adds 4 ps in the
slice.

Sign-off reads the top's worst path, from
``g_intake[13].u_intake.boundary_q`` to
``g_intake[3].u_intake.last_id_q[10]``, at +0.522 ns, where the flow's own
timing reads +0.141 ns on the same path. About 0.05 ns of the difference
comes from the flow's extraction, whose SPEF has about 2.5% more
capacitance, and the rest from the flow timer's delay calculation, which
reads the cells of this 45-stage path about 5% slower.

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

Run R23.

.. Generated by scripts/correlation_table.tcl from the flow-figure check of link_slice.

.. csv-table::
   :header: half-perimeter length, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   under 250 um, 596, 6.9%, -5.1%, 1, 1.07
   250 to 500 um, 313, 8.7%, -2.5%, 6, 1.43
   500 to 1000 um, 88, 8.4%, -0.4%, 0, 1.15
   1000 to 1500 um, 3, 6.5%, +2.4%, 0, 1.23
   all, 1000, 7.6%, -3.9%, 7, 1.19

.. csv-table::
   :header: class, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   SRAM input, 5, 4.9%, +0.3%, 0, 1.05
   logic, 243, 8.7%, -4.2%, 5, 1.36
   port, 29, 7.2%, +5.3%, 0, 1.37
   register output, 291, 5.8%, -1.3%, 0, 1.14
   repair buffer, 432, 8.2%, -6.2%, 2, 1.12

.. csv-table::
   :header: "single-load nets, routed length / half-perimeter", nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   under 1.05, 112, 6.0%, -2.0%, 0, 1.01
   1.05 to 1.3, 27, 9.5%, -7.7%, 0, 1.16
   1.3 and over, 78, 11.9%, -7.1%, 2, 2.16

.. csv-table::
   :header: net, class, loads, length (um), routed (um), estimate (ps), extracted (ps), error

   ``net2230``, repair buffer, 1, 401, 722, 353.7, 548.9, -35.5%
   ``_01127_``, logic, 4, 380, 385, 373.8, 284.8, +31.3%
   ``_02691_``, logic, 3, 411, 412, 411.2, 320.3, +28.4%
   ``_00419_``, logic, 2, 429, 430, 180.5, 140.8, +28.2%
   ``net1703``, repair buffer, 6, 157, 424, 260.2, 353.1, -26.3%
   ``_03394_``, logic, 1, 360, 474, 479.1, 641.1, -25.3%
   ``_02616_``, logic, 2, 497, 678, 509.8, 680.3, -25.1%
   ``g_link[3].u_queue.write_data[11]``, register output, 1, 350, 1016, 1026.3, 823.1, +24.7%
   ``net1466``, repair buffer, 5, 255, 270, 445.0, 583.6, -23.8%
   ``_05469_``, logic, 1, 556, 557, 704.1, 570.8, +23.4%

.. csv-table::
   :header: from post-CTS to routed (0.05 ns margin), endpoints, post-CTS slack under 1.0 ns

   gained slack, 2567, 555
   lost up to the margin, 1763, 49
   lost one to two margins, 342, 1
   lost over two margins, 639, 1
   all, 5311, 606

.. csv-table::
   :header: figure, value

   post-CTS slack below the margin, 0
   "met post-CTS with the margin, fail after routing", 0
   largest loss under 1.0 ns, "0.104 ns, ``alloc_start_q[2]$_DFF_PN0_/D`` (0.991 to 0.888 ns)"

Distributions at the top
------------------------

Run R23.

.. Generated by scripts/correlation_table.tcl from the flow-figure check of piautos_roc.

.. csv-table::
   :header: half-perimeter length, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   1000 to 1500 um, 694, 8.6%, -2.0%, 27, 1.18
   1500 to 2000 um, 164, 11.0%, -4.3%, 9, 1.19
   2000 to 3000 um, 14, 9.9%, -5.1%, 0, 1.15
   3000 um and over, 128, 12.1%, +3.3%, 8, 1.00
   all, 1000, 9.5%, -1.8%, 44, 1.16

.. csv-table::
   :header: class, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   backbone hop, 128, 12.1%, +3.3%, 8, 1.00
   into a slice, 357, 8.9%, -3.9%, 7, 1.22
   logic, 12, 19.9%, +1.7%, 3, 1.15
   port, 15, 22.6%, +22.6%, 6, 1.03
   register output, 2, 3.2%, -0.6%, 0, 1.06
   repair buffer, 486, 8.5%, -2.3%, 20, 1.15

.. csv-table::
   :header: "single-load nets, routed length / half-perimeter", nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   under 1.05, 85, 7.4%, +4.0%, 5, 1.03
   1.05 to 1.3, 87, 6.7%, -2.8%, 2, 1.15
   1.3 and over, 23, 11.5%, -11.1%, 2, 1.38

.. csv-table::
   :header: net, class, loads, length (um), routed (um), estimate (ps), extracted (ps), error

   ``net20839``, repair buffer, 1, 1294, 1304, 859.4, 560.4, +53.3%
   ``_29116_``, logic, 3, 1386, 1444, 785.0, 516.7, +51.9%
   ``net816``, port, 1, 1288, 1297, 559.5, 368.4, +51.9%
   ``u_backbone.west_stage_q[56]``, backbone hop, 1, 4060, 4071, 585.0, 387.1, +51.1%
   ``u_backbone.west_stage_q[103]``, backbone hop, 1, 4060, 4340, 569.4, 383.1, +48.6%
   ``net858``, port, 3, 1401, 1413, 619.9, 418.0, +48.3%
   ``u_backbone.west_stage_q[34]``, backbone hop, 1, 4060, 4061, 580.4, 394.2, +47.2%
   ``net5999``, into a slice, 4, 1475, 1508, 702.3, 478.9, +46.7%
   ``u_backbone.west_stage_q[67]``, backbone hop, 1, 4060, 4070, 585.0, 403.1, +45.1%
   ``net859``, port, 3, 1389, 1440, 916.8, 633.1, +44.8%

.. csv-table::
   :header: from post-CTS to routed (0.10 ns margin), endpoints, post-CTS slack under 1.0 ns

   gained slack, 12637, 535
   lost up to the margin, 6244, 205
   lost one to two margins, 3216, 175
   lost over two margins, 1287, 57
   all, 23384, 972

.. csv-table::
   :header: figure, value

   post-CTS slack below the margin, 0
   "met post-CTS with the margin, fail after routing", 0
   largest loss under 1.0 ns, "0.429 ns, ``g_intake[9].u_intake.event_length_error_q$_DFF_PN0_/D`` (0.753 to 0.325 ns)"

Reading the tables
------------------

In the slice (R23) the estimate reads 3.9% low overall, and every class
stays under 10% on average. Of the 7 nets beyond 25%, three are estimated
high (+28.2% to +31.3%). They are logic nets of single gates
(``sg13g2_inv_1``, ``sg13g2_inv_4``) routed within 1% of their
half-perimeter. The other four are estimated low (-25.1% to -35.5%), and
the router took each of them 1.32 to 2.70 times its half-perimeter. No SRAM
input and no register output is beyond 25%. In R16 ten of the 11 were
straight nets along an SRAM halo or on Metal5 that read high, and since R22
the slice's estimate takes the layers' own resistance (R21), which follows
them. Single-load nets routed 1.3 times their half-perimeter or more read
7.1% low.

At the top (R23) the signed mean is -1.8%, and the backbone hops read 3.3%
high. The 44 nets beyond 25% are of two kinds:

- 13 are estimated low (-25.8% to -33.0%), and all are routed 1.39 to 1.77
  times their half-perimeter: 9 nets of repair buffers, 3 into a slice and
  one of logic.
- 31 are estimated high (+25.1% to +53.3%), and all are routed within 1.23
  times their half-perimeter: 11 nets of repair buffers, 8 backbone hops,
  6 port nets, 4 into a slice and 2 of logic. R14 found the straight nets
  beyond 25% to have few neighbours, which a per-um value chosen for the
  smallest signed error over all 1,000 nets prices too high.

Two of the 44 go into the queue-count and lock-loss registers, against 9 in
R16, since these registers are fenced above the slice pins that they take
(R22). Single-load nets routed 1.3 times their half-perimeter or more read
11.1% low on average, against 26.3% in R16.

The WNS figure holds at both levels. In the slice the clock tree stage
reads 0.682 ns against 0.643 ns routed, and with the slice's 0.05 ns margin
the gap is 0.011 ns. Only two endpoints under 1 ns lost more than that
margin, the most 0.104 ns. At the top the gap is 0.111 ns. Yet 232
endpoints with less than 1 ns post-CTS lost more than the 0.10 ns margin,
the most 0.429 ns. None of them failed, because each had enough slack after
the clock tree stage. The margin therefore holds the figure on this layout
and is not a bound on every endpoint.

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
   R23, "clean rebuild of commit ``752b028``", "7.6%, 7", "9.5%, 44", 0.011 / 0.111, as R22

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
low, and straight nets with few neighbours read high. In the slice (R23) 4
of the 7 are detours and 3 are straight logic nets. At the top 13 of the 44
are detours and 31 are straight nets across the strip, among them 8
backbone hops and 6 port nets. Keeping wires out of the halos (R13) made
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
rebuilt the adopted flows from a clean clone and read the same figures.
