Correlation record
==================

The specification sets two flow figures, which must hold at both levels:

- Net delay. The pre-route delay estimates of the 1,000 longest nets must
  lie within 10% of their extracted values after routing on average, and
  none beyond 25%.
- WNS. The post-CTS setup WNS, less the flow's stage margin, must lie within
  150 ps of the routed, extracted WNS, and no endpoint that met post-CTS
  timing with its margin may fail after routing.

At run R16, a clean rebuild of both levels from commit ``6c2daa7``, the WNS
figure holds at both levels. The net-delay figure meets its mean at both
levels and misses its second bound at both, with 11 nets beyond 25% in the
slice and 63 at the top. The miss stands in ``signoff/pending``. Every table
below names its run. The distribution tables are generated, and are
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
       technology set-up's fitted values (0.987 ohm/um, 0.154 fF/um), the
       top its own (1.16 ohm/um, 0.190 fF/um, chosen on the routed top in
       R14)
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
     - post-CTS WNS less ``tech_margin(cts,setup)``, 0.10 ns at both
       levels, against routed WNS
   * - population
     - the longest signal nets by half-perimeter, clock nets left out, of
       which the 1,000 longest that routing left with the same driver and
       loads
     - every setup endpoint timed at both stages

The check writes each compared net and endpoint to ``compared_nets.tsv``
and ``compared_endpoints.tsv`` beside its estimate tables in
``build/checks/correlation_LEVEL/``. ``tclsh scripts/correlation_table.tcl
LEVEL [FOLDER]`` turns them into the distribution tables below. The tables
of R16 were made from that run's own check folder.

Results
-------

Run R16 (``make check-correlation-LEVEL``):

.. csv-table::
   :header: figure, link_slice, piautos_roc, bound

   "net delay, mean error", 7.1%, 9.9%, 10%
   "net delay, signed mean error", -0.8%, -2.0%,
   "net delay, nets beyond 25%", 11, 63, 0
   "longest nets skipped, changed by routing or untimed", "0, 71", "18, 5",
   post-CTS WNS (ns), 0.711, 0.264,
   stage margin (ns), 0.10, 0.10,
   post-CTS WNS less margin (ns), 0.611, 0.164,
   routed WNS (ns), 0.743, 0.148,
   WNS gap (ns), 0.132, 0.016, 0.150
   endpoints failing only after routing, 0, 0, 0

The check reads the slice's clock tree stage at 0.711 ns, 8 ps below the
stage's own report in the table below.

Setup WNS at each stage, slow corner, against the stage's repair margin
(run R16, the flow's stage reports). The sign-off row is from the sign-off
command, with the kit's extraction at every corner.

.. csv-table::
   :header: stage, setup margin (ns), link_slice WNS (ns), piautos_roc WNS (ns)

   placement (``7_place``), 0.35, +1.044, +0.361
   clock tree (``9_cts``), 0.10, +0.719, +0.264
   global routes in the route stage (``10_grt``), 0.10, +0.685, -0.342
   routed (``10_route``), 0.03, +0.743, +0.148
   ECO (``11_eco``), 0.03, +0.741, +0.147
   sign-off, 0, +0.775, +0.145

At the top the timing on the global routes of the route stage reads
0.49 ns below the routed result, and the WNS figure does not read that
stage. The top's ECO now costs 1 ps of setup. Its worst sign-off path runs
from ``scan_in[11]`` into ``u_slice2``, a scan path that the functional
constraints also time.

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

Run R16.

.. Generated by scripts/correlation_table.tcl from the flow-figure check of link_slice.

.. csv-table::
   :header: half-perimeter length, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   under 250 um, 595, 6.0%, -3.0%, 2, 1.06
   250 to 500 um, 309, 8.6%, +1.9%, 8, 1.42
   500 to 1000 um, 92, 8.1%, +3.3%, 0, 1.15
   1000 to 1500 um, 4, 20.3%, +20.3%, 1, 1.21
   all, 1000, 7.1%, -0.8%, 11, 1.18

.. csv-table::
   :header: class, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   SRAM input, 14, 9.2%, +7.9%, 0, 1.05
   logic, 204, 7.2%, -0.4%, 4, 1.40
   port, 29, 7.8%, +7.3%, 0, 1.35
   register output, 335, 6.2%, +0.4%, 2, 1.12
   repair buffer, 418, 7.6%, -2.8%, 5, 1.11

.. csv-table::
   :header: "single-load nets, routed length / half-perimeter", nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   under 1.05, 106, 7.3%, +1.6%, 3, 1.01
   1.05 to 1.3, 10, 9.8%, -0.5%, 0, 1.14
   1.3 and over, 74, 8.1%, -2.0%, 1, 2.25

.. csv-table::
   :header: net, class, loads, length (um), routed (um), estimate (ps), extracted (ps), error

   ``_01127_``, logic, 4, 374, 376, 386.5, 289.0, +33.7%
   ``g_link[3].u_queue.write_data[18]``, register output, 2, 374, 882, 1015.7, 779.9, +30.2%
   ``net1315``, repair buffer, 2, 380, 383, 163.0, 126.6, +28.8%
   ``_05469_``, logic, 1, 472, 474, 602.8, 471.1, +28.0%
   ``net3639``, repair buffer, 6, 154, 350, 368.3, 508.2, -27.5%
   ``net2559``, repair buffer, 6, 1009, 1408, 584.2, 459.9, +27.0%
   ``_00809_``, logic, 3, 322, 330, 811.8, 641.3, +26.6%
   ``g_link[3].u_queue.write_data[10]``, register output, 2, 380, 988, 1050.0, 829.7, +26.6%
   ``net1428``, repair buffer, 1, 334, 903, 765.7, 609.0, +25.7%
   ``net1306``, repair buffer, 1, 167, 167, 340.8, 271.3, +25.6%

.. csv-table::
   :header: from post-CTS to routed (0.10 ns margin), endpoints, post-CTS slack under 1.0 ns

   gained slack, 2913, 562
   lost up to the margin, 2089, 5
   lost one to two margins, 210, 0
   lost over two margins, 99, 0
   all, 5311, 567

.. csv-table::
   :header: figure, value

   post-CTS slack below the margin, 0
   "met post-CTS with the margin, fail after routing", 0
   largest loss under 1.0 ns, "0.047 ns, ``alloc_region_q[10]$_DFF_PN0_/D`` (0.961 to 0.915 ns)"

Distributions at the top
------------------------

Run R16.

.. Generated by scripts/correlation_table.tcl from the flow-figure check of piautos_roc.

.. csv-table::
   :header: half-perimeter length, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   1000 to 1500 um, 693, 9.8%, -2.5%, 45, 1.16
   1500 to 2000 um, 159, 11.3%, -2.3%, 16, 1.14
   2000 to 3000 um, 20, 7.3%, -4.4%, 1, 1.18
   3000 um and over, 128, 9.5%, +1.2%, 1, 1.00
   all, 1000, 9.9%, -2.0%, 63, 1.14

.. csv-table::
   :header: class, nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   backbone hop, 128, 9.5%, +1.2%, 1, 1.00
   into a slice, 386, 9.6%, -2.7%, 20, 1.21
   logic, 17, 15.0%, +9.4%, 3, 1.06
   port, 14, 31.6%, +31.5%, 7, 1.04
   register output, 4, 9.7%, +5.5%, 0, 1.07
   repair buffer, 451, 9.5%, -3.9%, 32, 1.13

.. csv-table::
   :header: "single-load nets, routed length / half-perimeter", nets, mean error, signed mean, beyond 25%, routed length / half-perimeter

   under 1.05, 123, 7.2%, +0.6%, 6, 1.03
   1.05 to 1.3, 107, 9.5%, -7.3%, 0, 1.11
   1.3 and over, 24, 26.3%, -26.3%, 14, 1.52

.. csv-table::
   :header: net, class, loads, length (um), routed (um), estimate (ps), extracted (ps), error

   ``_28400_``, logic, 3, 1913, 1924, 625.4, 315.1, +98.5%
   ``net855``, port, 3, 1992, 2014, 909.0, 477.4, +90.4%
   ``net19580``, repair buffer, 4, 1638, 1669, 763.5, 447.3, +70.7%
   ``net858``, port, 3, 1280, 1303, 836.8, 521.6, +60.4%
   ``net5066``, repair buffer, 2, 1980, 2168, 669.3, 432.1, +54.9%
   ``net12780``, port, 1, 1300, 1314, 1071.5, 715.7, +49.7%
   ``net3731``, port, 4, 1326, 1358, 928.8, 626.4, +48.3%
   ``net10549``, repair buffer, 5, 1200, 1226, 943.1, 647.7, +45.6%
   ``net13238``, repair buffer, 1, 1727, 1749, 706.1, 490.7, +43.9%
   ``net859``, port, 3, 1219, 1306, 569.8, 403.1, +41.4%

.. csv-table::
   :header: from post-CTS to routed (0.10 ns margin), endpoints, post-CTS slack under 1.0 ns

   gained slack, 12600, 289
   lost up to the margin, 5778, 356
   lost one to two margins, 1864, 238
   lost over two margins, 3142, 79
   all, 23384, 962

.. csv-table::
   :header: figure, value

   post-CTS slack below the margin, 0
   "met post-CTS with the margin, fail after routing", 0
   largest loss under 1.0 ns, "0.475 ns, ``g_intake[9].u_intake.request_start_q$_DFF_PN0_/D`` (0.902 to 0.427 ns)"

Reading the tables
------------------

In the slice (R16) the estimate is unbiased overall (-0.8%) and every
class stays under 10% on average. The 11 nets beyond 25% are the same as
in R13, whose record gives their causes. Ten are estimated high, by 25.1%
to 33.7%. Seven run along an SRAM halo, where no cell stands and few
wires run beside them, and three run straight on Metal5 in band B, where
few wires use that layer. The eleventh, ``net3639`` (-27.5%), is a router
detour beside Q0, 154 um apart and routed 350 um. Since R13 no signal
crosses an SRAM. No net beyond 25% now drives an SRAM input, and the
register output class fell from 7 such nets (R12) to 2. Single-load nets
routed 1.3 times their half-perimeter or more still read only 2.0% low, so
in the slice the misses are the spread around the fit rather than a bias.

At the top (R16) the bias of R12 is gone. With the top's own wire values
the signed mean is -2.0%, and the backbone hops, which read 12% low in R12, read
1.2% high. The 63 nets beyond 25% are of two kinds:

- 26 are estimated low, and all are routed 1.19 to 2.05 times their
  half-perimeter. Fourteen are single-load nets of repair buffers routed
  1.31 to 1.84 times it, seven of them into the queue-count registers
  (``u_committed_words.queue_words_q``) and two into the lock-loss registers
  (``link_lock_loss_q``). Nine go into a slice. Single-load nets routed 1.3
  times their half-perimeter or more read 26.3% low on average.
- 37 are estimated high, and all are routed within 13% of their
  half-perimeter: 15 nets of repair buffers, 11 into a slice, 7 port nets,
  3 of logic and one backbone hop (+26.2%). The port nets are the flags of
  regions 1, 4 and 5 (``region_valid``, ``region_sof``, ``region_eof``) and
  ``region_ready[3]`` and ``region_ready[4]``, which run 1,200 to 2,000 um
  across the strip. R14 found the straight nets beyond 25% to have few
  neighbours, which a per-um value chosen for the smallest signed error
  over all 1,000 nets prices too high. The worst, ``_28400_`` (+98.5%), is
  an ``sg13g2_inv_8`` driving 1,913 um of straight wire.

The WNS figure holds with margin to spare in the slice, where no endpoint
under 1 ns lost more than 47 ps. At the top the gap is 0.016 ns, because
the clock tree stage now plans with the top's own wire values (R14). Yet
317 endpoints with less than 1 ns post-CTS lost more than the 0.10 ns
margin, the most 0.475 ns. None of them failed, because each had enough
slack after the clock tree stage. The margin therefore holds the figure on
this layout and is not a bound on every endpoint.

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
low, and straight nets with few neighbours read high. In the slice 10 of
the 11 are straight runs alone along a halo or on Metal5, and one is a
detour. At the top 26 of the 63 are detours, 14 of them single-load nets
taken round the crowded strip (seven to the queue-count registers) and nine
into the slices. The other 37 are straight nets across the strip, among
them the region flags and ready outputs. Keeping wires out of the halos
(R13) made the router detour other nets, and bounding the length of long
nets (R14) lengthened the nets with several loads and cost routed setup,
so neither was adopted.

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
