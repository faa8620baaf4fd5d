Lock filter ECO
===============

Release 1.2 of the top carries the lock filter of the specification's
Revision B (plan, Revisions): a link leaves the grant pool only after two
consecutive low samples of its lock. The change is made on metal alone on
release 1.1's routed top, with the spare groups that release 1.1 placed for
it, so the ten copies of the segment on the sensor's mask set keep their
base layers. The slice does not change. Figures come from run R29, a clean
clone of ``dd261df`` signed off on ``d4d3995``; the trials that led here
are in R28.

Release 2.0 carries Revision B in its RTL and lays out both levels again,
so this note describes release 1.2 alone. Its patches, sign-off
configuration and make rules are at release 1.2's commit ``1354daf``, which
``make release-1.2`` builds and signs off (R39), and its layout scripts stay
in ``flow/piautos_roc_lock_filter/`` as the flow library's metal-only stage.

The change
----------

The RTL patch (``eco/lock_filter/rtl.patch``) adds one register per link at
the top, beside the sample of the slice's ``link_locked``, and feeds it to
the allocator in the sample's place::

    link_locked_filtered_q <= link_locked | link_locked_q;

The released RTL, model and testbench stay as they are. make applies the
patches of ``eco/lock_filter`` (RTL, model and testbench) to a copy under
``build/eco/lock_filter/src``, which is synthesized, simulated and signed
off. The register sits on the sample's input side because the liveness
paths from the samples have only 0.43 to 0.85 ns of setup slack in release
1.1. An OR gate after the registers would have put a gate and the wire to a
spare group and back on those paths.

Masks
-----

.. list-table::
   :header-rows: 1

   * - layers
     - in release 1.2
   * - every base layer (wells, active, poly, implants, contacts)
     - unchanged, with every cell in its place (``[frozen] base_layers``)
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - changed
   * - TopVia1, TopMetal1, TopVia2, TopMetal2 (the grid)
     - unchanged (``[frozen] layers``)

New wires run on Metal2 to Metal4, and Metal1 and Via1 change where new
vias land on cell pins. Metal5 and Via4 change only because wires are
removed there: 10 shapes on each, from nets that the patch routes again whole
and whose release 1.1 routes climbed to Metal5. Holding Metal5 and Via4 as
well left 77 of the 100 groups usable and cost the worst link 0.47 ns, over
the reach budget (R28).

Flow
----

The ECO is a variant of the top's flow (``flow/piautos_roc_lock_filter``,
make target ``eco-lock_filter``) after release 1.1's final stage, which the
flow rebuilds from the same sources. R29 rebuilt release 1.1's slice and top
DEF byte for byte equal to R26's. Its stages write their own database and
GDS under ``build/flow/piautos_roc_lock_filter``:

1. ``12_patch`` checks that the resynthesized RTL adds exactly the 16
   filtered lock registers and drops none, maps them onto spare groups,
   edits the netlist and writes the DEF. A flop takes the name of the
   register it implements.
2. ``12_scratch`` routes in a scratch session read from that DEF. Every wire
   that is not to be routed is held as special wiring, so the router can
   move nothing else. A net that lost a pin (the samples' outputs, the tie
   nets of the used cells, and the repeater nets whose loads moved) is
   routed again whole. A net that only gained pins (the slice's
   ``link_locked``, the clock and reset nets) keeps its wires and gets a
   branch from its new pins to its nearest segment on Metal2 to Metal4.
   Wires of release 1.1 that lay over the outputs of the spares in use (13
   nets) are routed again whole; no spare is used whose outputs a clock wire
   or a wire on the grid's layers covers.
3. The routes are spliced into the patched DEF, and ``12_lock_filter`` reads
   it, restores dont_touch, checks routing and antennas, extracts both
   corners and reports the patch's timing. The GDS is merged as for the top.

Every stage runs at the flow's thread count (6). The ECO netlist for the
equivalence check, the wire, tap and slack reports and the picture are made
by ``eco-lock_filter`` and ``eco-reports-lock_filter``.

Mapping
-------

A group serves two links: the first with ``flop0`` and the ``mux``
(select and input 1 on the lock, input 0 on the sample, so the output is
their OR), the second with ``flop1`` and ``aoi21`` (A1 and A2 on the lock,
B1 on the sample) followed by ``inv0``. Groups are chosen for the least
largest and then the least total wire, priced by the reach budget, with the
wire to the sample's old loads counted in full and the wire from the sample
a tenth. 11 groups and 39 cells are used (16 flops, 9 muxes, 7 AOI and 7
inverters); 89 groups and 1,161 cells stay free.

.. csv-table::
   :header: link, group, OR cells, sample to group (um), group to loads (um), new nets (um), branch on the lock net (um)

   0, spare_12 (flop0), mux, 109.9, 122.1, 150.8, 115.7
   1, spare_65 (flop0), mux, 270.6, 215.7, 289.4, 277.7
   2, spare_47 (flop0), mux, 117.1, 107.3, 149.8, 151.0
   3, spare_29 (flop1), aoi21 + inv0, 75.0, 78.7, 100.1, 32.0
   4, spare_12 (flop1), aoi21 + inv0, 117.3, 100.7, 134.4, 152.8
   5, spare_13 (flop0), mux, 130.7, 143.6, 168.2, 126.2
   6, spare_30 (flop1), aoi21 + inv0, 185.9, 177.6, 224.7, 206.8
   7, spare_30 (flop0), mux, 140.8, 118.0, 166.4, 171.2
   8, spare_11 (flop0), mux, 64.7, 141.5, 171.6, 72.8
   9, spare_46 (flop1), aoi21 + inv0, 208.1, 260.5, 284.9, 218.3
   10, spare_11 (flop1), aoi21 + inv0, 31.0, 79.6, 99.9, 53.3
   11, spare_28 (flop0), mux, 44.9, 122.0, 153.3, 17.1
   12, spare_13 (flop1), aoi21 + inv0, 254.0, 234.1, 262.1, 261.7
   13, spare_31 (flop0), mux, 209.9, 61.0, 96.5, 185.3
   14, spare_49 (flop0), mux, 392.0, 180.5, 229.5, 392.7
   15, spare_49 (flop1), aoi21 + inv0, 197.8, 192.9, 280.8, 191.4

Distances are Manhattan, from cell centre to cell centre (for the loads,
the farthest). The sample's functional loads move to the filter flop's
output; where a repeater on the sample's output also carries the scan path,
it stays, and only its functional loads move. The patch adds 6,959 um of
wire in all: 5,990 um in branches, 3,363 um in nets routed again, and
-2,394 um in neighbours, whose new routes are shorter than release 1.1's
(``reports/12_lock_filter_wires.txt``).

Clock and reset
---------------

Every clock leaf of a lock sample drives eight registers, the kit's fanout
limit, which sign-off holds on clock nets too. A filter flop therefore
takes ``core_clk`` one level up, from the net that drives its sample's leaf
buffer, and is clocked about a leaf buffer's delay ahead of its sample. The
reset comes from the nearest leaf of the synchronized core reset tree with
room, one flop a leaf. The tapped nets' load and the arrival at the
registers they drove in release 1.1:

.. csv-table::
   :header: clock net, filter flops, added load (fF), registers below, arrival change slow / fast (ps), skew before / after slow (ps), filter flops' lead slow / fast (ps)

   clknet_8_5__f_core_clk, 4, 142.7, 32, 140.2 / 42.3, 53.7 / 69.0, 195.9 / 58.1
   clknet_8_7__f_core_clk, 2, 55.1, 48, 58.4 / 20.0, 60.5 / 61.2, 187.6 / 60.7
   clknet_8_8__f_core_clk, 1, 42.0, 28, 42.8 / 13.0, 16.7 / 16.8, 175.7 / 59.8
   clknet_8_9__f_core_clk, 3, 64.9, 40, 73.8 / 25.0, 55.8 / 69.8, 175.3 / 54.5
   clknet_9_5__f_core_clk, 1, 47.7, 48, 52.5 / 15.8, 55.3 / 59.7, 166.9 / 52.8
   clknet_9_6__f_core_clk, 2, 80.2, 32, 86.5 / 26.6, 21.1 / 15.7, 178.9 / 55.6
   clknet_9_7__f_core_clk, 1, 35.3, 56, 40.0 / 13.1, 58.5 / 59.7, 169.7 / 54.7
   clknet_9_8__f_core_clk, 2, 88.5, 48, 87.9 / 26.9, 18.4 / 16.6, 175.8 / 49.5

These are the ``func`` readings; ``shift`` reads the same within 2 ps. The
16 reset leaves gain 6 to 23 fF each, and their registers' reset arrives up
to 97 ps later at the slow corner (29 ps fast) in ``func`` and up to 54 ps
later in ``shift``, with their skew within 6 ps
(``reports/12_lock_filter_taps.txt``). Sign-off times every path with these
arrivals, and the clock check passes. The filter flops' clock pins, at the
ends of the branches, see up to 136 ps of slew at the typical corner
(link 0's), against sign-off's bound of 150 ps and 64 ps on the worst clock
pin of release 1.1. The mean ``core_clk`` arrival at the port registers
moved by 3 ps, and their largest distance from it from 136 to 162 ps (slow,
``shift``), within sign-off's bound.

Timing of the patch
-------------------

The worst paths through each link's filter flop against those through its
sample in release 1.1, both from the final stage's extraction. What the
patch costs a link is compared with the layout note's reach budget of
0.3 ns (Spare cells, Reach):

.. csv-table::
   :header: link, release 1.1 setup slow / hold fast (ns), release 1.2 setup slow / hold fast (ns), setup cost (ns)

   0, 0.708 / 0.219, 0.552 / 0.353, 0.156
   1, 0.581 / 0.186, 0.314 / 0.311, 0.267
   2, 0.500 / 0.222, 0.392 / 0.291, 0.108
   3, 0.516 / 0.180, 0.495 / 0.263, 0.021
   4, 0.611 / 0.203, 0.567 / 0.248, 0.044
   5, 0.494 / 0.469, 0.330 / 0.495, 0.164
   6, 0.434 / 0.221, 0.156 / 0.409, 0.278
   7, 0.439 / 0.212, 0.334 / 0.426, 0.105
   8, 0.599 / 0.198, 0.587 / 0.340, 0.012
   9, 0.485 / 0.271, 0.378 / 0.235, 0.107
   10, 0.525 / 0.236, 0.591 / 0.286, -0.066
   11, 0.543 / 0.257, 0.530 / 0.290, 0.013
   12, 0.647 / 0.295, 0.612 / 0.611, 0.035
   13, 0.848 / 0.379, 0.989 / 0.436, -0.141
   14, 0.597 / 0.235, 0.555 / 0.505, 0.042
   15, 0.488 / 0.278, 0.296 / 0.421, 0.192

No link needs more than the budget (``reports/12_lock_filter_link_slack.txt``).
The OR cells' outputs have 1.36 to 4.59 ns of setup and 0.21 to 0.34 ns of
hold at the fast corner, and the filter flops' outputs at least 4.24 ns of
setup at the fast corner (``reports/12_lock_filter_patch_timing.txt``).
Link 6's path is now the top's worst in ``func`` at the slow corner:
+0.156 ns by the flow's timer and flat timing.

What was held
-------------

- Every cell: no cell is added, removed, resized or moved. Sign-off's
  frozen check counts the 16 filter flops as 16 cells removed and 16 added,
  because they changed names; base layers compare equal.
- Every wire but those of the patch's nets and the 13 neighbours: 94 nets
  routed again whole and 42 branched, 136 nets rerouted by sign-off's count.
- The clock trunks: the tapped clock nets keep their wires and gain
  branches; no clock net is routed again.
- Pins, pin order, outline and ports. The top's LEF is release 1.1's.

Scan
----

The 16 filter flops are spare ``sg13g2_dfrbp_1`` cells and are on no chain,
so the top now has 16 functional flops outside its scan chains. The chains
are unchanged and the scan shift check passes through all 16. In capture,
a filter flop holds the OR of its sample's input and output from the last
shift clock, so a test that needs a given filter value must set both
through the chains a cycle before. Faults inside the filter flops and their
OR cells, and faults on the liveness term that only a filter value other
than that OR reaches, are left to a sequential test pattern set or to the
functional test.

Equivalence
-----------

Sign-off's equivalence check compares the layout with
``build/eco/lock_filter/netlist/piautos_roc.v``: release 1.1's synthesized
netlist with the resynthesis's cones of the 16 new registers (one
``sg13g2_or2_1`` each) copied in and the samples' loads moved behind them.
It passes in 33 s. The ECO netlist in turn is proved equal to the patched
RTL by the team's equivalence checker, with release 1.1's synthesis stages
as hints (``make equiv-lock_filter``), so the chain from the patched RTL to
the layout is formal throughout. The rtl check compares the layout with the
patched RTL itself and passes, with the same 912 compare points resting on
random runs as in release 1.1.

We first compared the layout with the whole resynthesis of
the patched RTL. That resynthesis took other forms for the admission logic
that the liveness term feeds, and sign-off's equivalence check left 751
(and, with the filter flops under the RTL's names, 756) registers of that
logic undecided after about 1,760 s. With four times the patience it had no
verdict after 64 minutes (R28). The resynthesis is still made: the patch
stage checks its registers, and the ECO netlist takes its cones from it.
