R28 the lock filter ECO on release 1.1's top
============================================

Revision B of the specification adds a lock filter in front of the
allocator's liveness term: 16 registers and 16 OR gates at the top. The
change was made as a metal-only ECO on release 1.1's routed top (R26's
layout, rebuilt by the flow from the same commit's sources), with the
spare groups that release 1.1 placed for it. These runs were made on
working trees between ``c3ccae4`` and ``dd261df`` and judged by the ECO's
final stage (flow timer, extracted) and by sign-off checks run alone. The
ECO note gives the adopted flow; this record keeps what was tried.

Where the filter register sits
------------------------------

The RTL patch keeps the sample ``link_locked_q`` and adds
``link_locked_filtered_q <= link_locked | link_locked_q``, which feeds the
allocator in its place. The liveness paths from the samples have 0.43 to
0.85 ns of setup slack in release 1.1, and an OR gate after the registers
would have cost about 0.2 ns of gate delay plus the wire out to a spare
group and back. With the OR in front of the new register, those paths only
gain the wire from the spare flop to the sample's old loads.

A second form was checked and not used: the slice's lock-loss pulse already
carries L(t-3) and not L(t-2), so the filtered term equals
``link_locked_q | link_event_lock_loss`` with no register at all. That pulse
arrives at the top 2.91 to 3.09 ns after the clock edge (slow corner),
against 2.45 ns for the sample's output, so it would have taken about
0.6 ns from paths with 0.43 ns.

Clock taps
----------

Every clock leaf of a lock sample drives eight registers, the kit's fanout
limit, so no filter flop can join its sample's leaf.

.. list-table::
   :header-rows: 1

   * - clock for the 16 filter flops
     - setup WNS (ns)
     - hold WNS fast / slow (ns)
     - verdict
   * - nearest leaf with room (clock-gate leaves, up to 4 flops a leaf)
     - -0.140
     - -0.154 / -0.538
     - the added load delayed the gated registers behind those leaves; not used
   * - a spare buffer per group on the net that drives the sample's leaf buffer
     - +0.132
     - +0.053 / +0.213
     - the filter flops clocked 0.12 ns after their samples; one link lost 0.358 ns, over the 0.3 ns budget
   * - a spare buffer per group on the net of nearest arrival anywhere
     - -0.277
     - -0.187 / -0.667
     - the nets picked were up to 1 mm away; not used
   * - the flop on the net that drives its sample's leaf buffer (adopted)
     - +0.156
     - +0.053 / +0.213
     - flops lead their samples by 0.17 to 0.20 ns (slow); largest link cost 0.278 ns
   * - as adopted, at most two flops a net, 2 ps per um of distance
     - +0.111
     - +0.053 / +0.213
     - one link lost 0.374 ns and one net's leaves moved 188 ps; not used

The adopted taps slow the leaves below each tapped net: by up to 140 ps at
the slow corner (42 ps fast) on ``clknet_8_5__f_core_clk``, which carries
four filter flops and 143 fF of new wire and pins. The skew among the
registers of each tapped net stays within 69 ps (slow). Sign-off times every
path with these arrivals.

Routing the patch
-----------------

The router moves neighbours and clock trunks of any net that it routes, so
each trial held every other wire. A scratch session reads the patched DEF,
turns every wire that is not to be routed into special wiring, routes the
changed nets, and the routes are spliced into the patched DEF.

- First, every net that gained or lost a pin was routed again whole. The
  slice outputs that the OR gates tap (``link_locked``) then had to be
  routed from their Metal4 slice pins, and their old Metal5 runs, the clock
  nets and the reset leaves went with them.
- Adopted: a net that only gains pins keeps its wires and gets a branch,
  routed as a scratch net from the new pins to the nearest of its segments
  on Metal2 to Metal4. 42 nets gain branches this way.
- 11 to 23 neighbours had wires over the outputs of the spares in use. They
  are routed again whole, except clock nets and nets with shapes on the
  grid's layers, whose spares are not used.
- Holding Metal5 and Via4 as well (neighbours with Metal5 shapes treated as
  held) left 77 usable groups of 100. The worst link then lost 0.47 ns, the
  setup WNS fell to +0.026 ns, and one antenna violation appeared. Not
  adopted: the patch changes Metal1 to Metal5 and Via1 to Via4.

Equivalence
-----------

Sign-off's equivalence check compares the layout with ``files.synth``.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
   * - whole resynthesis of the patched RTL, filter flops under spare names
     - ERROR after 1,759 s: 751 of 7,689 registers undecided (intakes, admission, allocator)
   * - whole resynthesis, filter flops under the RTL's register names
     - ERROR after 1,757 s: 756 registers undecided, the same logic
   * - the same with ``patience = 8``
     - stopped after 64 minutes with no verdict, to free memory for the release run
   * - release 1.1's synthesized netlist with the resynthesis's 16 cones (one ``sg13g2_or2_1`` each) copied in (adopted)
     - PASS in 33 s, every register proved

The resynthesis met the clock by 0.03 ns where release 1.1's met it by
0.01 ns, and took other forms for the admission logic that the liveness
term feeds (63 fewer ``sg13g2_a22oi_1``, 201 more ``sg13g2_nor2_1``). The
undecided registers are all in that logic's fan-out. The rtl check, which
compares the layout with the patched RTL, passed as it does on release 1.1,
with the same 912 compare points resting on random runs.

The adopted netlist (the ECO netlist) is itself proved against the patched
RTL by the equivalence checker with release 1.1's synthesis stages as hints
(``make equiv-lock_filter``): EQUIVALENT, its certificate accepted, in
about 7 minutes. The same netlist with the OR gate of link 0 made an AND
was rejected. Read against the changed layout's netlist directly, the
checker left 736 compare points undecided within its 1,800 s budget and
found no partner for 320 registers, so the chain from the patched RTL to
the layout runs through the ECO netlist: the checker from RTL to ECO
netlist, sign-off's equivalence check from ECO netlist to layout.

