Correlation record
==================

The specification sets two flow figures, which must hold at both levels:

- Net delay. The pre-route delay estimates of the 1,000 longest nets must
  lie within 10% of their extracted values after routing on average, and
  none beyond 25%.
- WNS. The post-CTS setup WNS, less the flow's stage margin, must lie within
  150 ps of the routed, extracted WNS, and no endpoint that met post-CTS
  timing with its margin may fail after routing.

Run R24, the clean rebuild of the released layout from commit ``284ecbd``
for release 1.1, reads both figures on the layout that is delivered. The
net-delay figure meets its mean at both levels and misses its second bound at
both, with 11 nets beyond 25% in the slice and 47 at the top. The WNS figure
holds in the slice (0.137 ns) and misses its bound at the top (0.185 ns
against 150 ps). The net-delay miss stands in ``signoff/pending``. Every
table below names its run. The distribution tables are generated, and are
replaced whole when the check runs again.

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
of R24 were made from that run's own check folder.

Results
-------

Run R24 (``make check-correlation-LEVEL``):

.. csv-table::
   :header: figure, link_slice, piautos_roc, bound

   "net delay, mean error", 8.8%, 9.7%, 10%
   "net delay, signed mean error", -6.0%, -1.6%,
   "net delay, nets beyond 25%", 11, 47, 0
   "longest nets skipped, changed by routing or untimed", "0, 59", "8, 6",
   post-CTS WNS (ns), 0.529, 0.325,
   stage margin (ns), 0.05, 0.10,
   post-CTS WNS less margin (ns), 0.479, 0.225,
   routed WNS (ns), 0.616, 0.040,
   WNS gap (ns), 0.137, 0.185, 0.150
   endpoints failing only after routing, 0, 0, 0

At both levels the check reads the clock tree stage at the WNS of the
stage's own report in the table below.

Setup WNS at each stage, slow corner, against the stage's repair margin
(run R24, the flow's stage reports). The sign-off row is from the sign-off
command, with the kit's extraction at every corner.

.. csv-table::
   :header: stage, setup margin (ns), link_slice WNS (ns), piautos_roc WNS (ns)

   placement (``7_place``), 0.35, +0.909, +0.274
   clock tree (``9_cts``), "0.05 in the slice, 0.10 at the top", +0.529, +0.325
   global routes in the route stage (``10_grt``), 0.10, +0.211, +0.058
   routed (``10_route``), 0.03, +0.616, +0.040
   ECO (``11_eco``), 0.03, +0.616, +0.084
   sign-off, 0, +0.632, +0.323

In the slice the timing on the global routes of the route stage reads
0.41 ns below the routed result, and the WNS figure does not read that
stage. The ECO leaves the slice's setup WNS as it was and adds 44 ps at the
top.

Sign-off reads the top's worst path, from ``u_slice3/scan_out[2]`` to the
output ``scan_out[15]``, at +0.323 ns, where the flow's ECO reads +0.08 ns
on the same path. Both put the data at the port 6.12 to 6.13 ns after the
edge. The difference lies in the required time. The output delay counts
from the register nearest the mean clock arrival, and sign-off's timing has
that register's clock 2.35 ns after the pin, against 2.09 ns in the flow's.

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

Run R24.

.. Generated by scripts/correlation_table.tcl from the flow-figure check of link_slice.

.. csv-table::
   :header: half-perimeter length, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   under 250 um, 620, 8.7%, -7.5%, 5, 1.07
   250 to 500 um, 287, 8.6%, -3.0%, 4, 1.51
   500 to 1000 um, 91, 9.3%, -4.8%, 2, 1.14
   1000 to 1500 um, 2, 7.8%, -7.8%, 0, 1.17
   all, 1000, 8.8%, -6.0%, 11, 1.20

.. csv-table::
   :header: class, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   SRAM input, 7, 4.8%, +1.4%, 0, 1.02
   logic, 188, 9.5%, -5.0%, 4, 1.45
   port, 35, 6.6%, -4.4%, 0, 1.70
   register output, 346, 6.7%, -3.1%, 2, 1.11
   repair buffer, 424, 10.3%, -9.0%, 5, 1.12

.. csv-table::
   :header: "single-load nets, routed length / half-perimeter", nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   under 1.05, 106, 6.3%, -2.9%, 1, 1.01
   1.05 to 1.3, 21, 9.3%, -4.5%, 0, 1.12
   1.3 and over, 79, 11.4%, -8.9%, 2, 2.37

.. csv-table::
   :header: net, class, loads, length (um), routed (um), estimate (ps), extracted (ps), error

   ``net2358``, repair buffer, 1, 373, 641, 361.6, 639.1, -43.4%
   ``g_link[1].u_select.select_valid``, register output, 3, 828, 829, 955.0, 705.5, +35.4%
   ``net1742``, repair buffer, 5, 207, 217, 417.5, 580.5, -28.1%
   ``_00519_``, logic, 4, 663, 727, 676.4, 921.4, -26.6%
   ``net1830``, repair buffer, 6, 207, 218, 490.5, 668.1, -26.6%
   ``net3715``, repair buffer, 6, 157, 218, 373.4, 506.0, -26.2%
   ``_05374_``, logic, 1, 153, 153, 559.8, 443.9, +26.1%
   ``g_link[0].u_queue.read_word[15]``, register output, 2, 478, 781, 701.0, 941.5, -25.6%
   ``net1645``, repair buffer, 5, 206, 217, 425.8, 571.3, -25.5%
   ``_01967_``, logic, 3, 468, 765, 665.7, 530.9, +25.4%

.. csv-table::
   :header: from post-CTS to routed (0.05 ns margin), endpoints, post-CTS slack under 1.0 ns

   gained slack, 1893, 548
   lost up to the margin, 1732, 11
   lost one to two margins, 642, 2
   lost over two margins, 1044, 1
   all, 5311, 562

.. csv-table::
   :header: figure, value

   post-CTS slack below the margin, 0
   "met post-CTS with the margin, fail after routing", 0
   largest loss under 1.0 ns, "0.103 ns, ``alloc_region_q[9]$_DFF_PN0_/D`` (0.975 to 0.872 ns)"

Distributions at the top
------------------------

Run R24.

.. Generated by scripts/correlation_table.tcl from the flow-figure check of piautos_roc.

.. csv-table::
   :header: half-perimeter length, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   1000 to 1500 um, 670, 9.4%, -3.1%, 30, 1.19
   1500 to 2000 um, 175, 10.6%, +2.1%, 14, 1.14
   2000 to 3000 um, 27, 9.8%, -1.5%, 0, 1.20
   3000 um and over, 128, 9.9%, +1.3%, 3, 1.00
   all, 1000, 9.7%, -1.6%, 47, 1.16

.. csv-table::
   :header: class, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   backbone hop, 128, 9.9%, +1.3%, 3, 1.00
   into a slice, 380, 9.4%, -5.1%, 15, 1.25
   logic, 10, 16.7%, -0.1%, 2, 1.19
   port, 17, 34.9%, +34.9%, 12, 1.04
   register output, 2, 9.6%, +4.2%, 0, 1.06
   repair buffer, 463, 8.8%, -0.8%, 15, 1.14

.. csv-table::
   :header: "single-load nets, routed length / half-perimeter", nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   under 1.05, 97, 8.7%, +3.4%, 6, 1.03
   1.05 to 1.3, 77, 8.2%, -1.7%, 1, 1.10
   1.3 and over, 14, 12.5%, -8.2%, 0, 1.46

.. csv-table::
   :header: net, class, loads, length (um), routed (um), estimate (ps), extracted (ps), error

   ``_29116_``, logic, 3, 1416, 1422, 662.6, 380.0, +74.4%
   ``net14536``, repair buffer, 1, 1741, 1786, 737.3, 436.6, +68.9%
   ``net832``, port, 1, 1584, 1614, 696.5, 438.7, +58.8%
   ``net857``, port, 4, 1708, 1844, 580.8, 369.3, +57.2%
   ``net859``, port, 3, 1397, 1434, 656.1, 420.2, +56.1%
   ``net823``, port, 1, 1306, 1324, 568.9, 364.8, +56.0%
   ``u_backbone.west_stage_q[112]``, backbone hop, 1, 4060, 4241, 569.4, 374.1, +52.2%
   ``net843``, port, 4, 1388, 1411, 926.1, 610.3, +51.7%
   ``net16160``, repair buffer, 5, 1348, 1406, 541.6, 378.3, +43.1%
   ``net858``, port, 3, 1391, 1455, 609.0, 428.9, +42.0%

.. csv-table::
   :header: from post-CTS to routed (0.10 ns margin), endpoints, post-CTS slack under 1.0 ns

   gained slack, 14182, 659
   lost up to the margin, 5846, 160
   lost one to two margins, 1360, 100
   lost over two margins, 1996, 60
   all, 23384, 979

.. csv-table::
   :header: figure, value

   post-CTS slack below the margin, 0
   "met post-CTS with the margin, fail after routing", 0
   largest loss under 1.0 ns, "0.505 ns, ``g_intake[13].u_intake.ready_q$_SDFF_PP0_/D`` (0.544 to 0.040 ns)"

Reading the tables
------------------

In the slice (R24) the estimate reads 6.0% low overall, and every class
but the repair buffers (10.3%) stays under 10% on average. Of the 11 nets
beyond 25%, eight are estimated low (-25.2% to -43.4%). Four of them the
router took 1.39 to 3.30 times their half-perimeter, and the other four are
nets of four to six loads routed within 1.10 times it. Three are estimated
high (+25.4% to +35.4%): two logic nets and ``select_valid`` of one link's
selector. No SRAM input is beyond 25%, and two register outputs are. In R16
ten of the 11 were straight nets along an SRAM halo or on Metal5 that read
high, and since R22 the slice's estimate takes the layers' own resistance
(R21), which follows them. Single-load nets routed 1.3 times their
half-perimeter or more read 8.9% low.

At the top (R24) the signed mean is -1.6%, and the backbone hops read 1.3%
high. The 47 nets beyond 25% are of two kinds:

- 14 are estimated low (-25.1% to -33.6%), and all are routed 1.49 to 2.01
  times their half-perimeter: 13 broadcast nets into a slice and one of
  logic.
- 33 are estimated high (+25.0% to +74.4%), and all but one are routed
  within 1.15 times their half-perimeter: 15 nets of repair buffers, 12
  port nets, 3 backbone hops, 2 into a slice and one of logic. R14 found
  the straight nets beyond 25% to have few neighbours, which a per-um value
  chosen for the smallest signed error over all 1,000 nets prices too high.

Two of the 47 go into the queue-count and lock-loss registers, against 9 in
R16, since these registers are fenced above the slice pins that they take
(R22). Single-load nets routed 1.3 times their half-perimeter or more read
8.2% low on average, against 26.3% in R16.

The top's figures move from layout to layout more than the slice's. The
SRAM pairs were set apart after R23, which moved every cell of the slice a
little, and the top laid out again on the new slice views read 9.5% with
44 nets beyond 25%, 12.1% with 91 and 9.7% with 47 on the three SRAM gaps
(0, 0.84 and 2.52 um, follow-up table of R22). Most of the spread is in the
broadcast nets into the slices, which the router detours or not.

The WNS figure holds in the slice and misses at the top. In the slice the
clock tree stage reads 0.529 ns against 0.616 ns routed, and with the
slice's 0.05 ns margin the gap is 0.137 ns. Only three endpoints under 1 ns
lost more than that margin, the most 0.103 ns. At the top the clock tree
stage reads 0.325 ns, which less the 0.10 ns margin is 0.225 ns, against
0.040 ns routed, so the gap is 0.185 ns and misses the 0.150 ns bound. 160
endpoints with less than 1 ns post-CTS lost more than the margin, the most
0.505 ns (``g_intake[13].u_intake.ready_q``, 0.544 to 0.040 ns). None of
them failed, because each had enough slack after the clock tree stage. The
same margin gave gaps of 0.111, 0.145 and 0.185 ns on the three SRAM gaps
(R22), so it holds the figure on some layouts only and is not a bound on
every endpoint. The top's WNS figure is open on the released layout.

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
   R24, "clean rebuild of commit ``284ecbd``, the SRAM pairs 2.52 um apart", "8.8%, 11", "9.7%, 47", 0.137 / 0.185, "released, WNS figure missed at the top"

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
low, and straight nets with few neighbours read high. In the slice (R24) 8
of the 11 read low, four of them detoured and four with several loads, and
3 read high. At the top 14 of the 47 are detours and 33 are straight nets
across the strip, among them 12 port nets and 3 backbone hops. Keeping wires out of the halos (R13) made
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
than its 0.10 ns margin covers (R24).
