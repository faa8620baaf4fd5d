R09 fitted wire estimate, top margin and the top's ECO
======================================================

Commit ``8c62b1d`` (RTL frozen at ``842a4f4``). Both levels rebuilt from
synthesis to GDS in 8 min 21 s on 6 threads; a second build in another
checkout gave the same figures to the picosecond.

What changed
------------

- The placement wire estimate fitted on the routed slice (R06) is now the
  technology set-up's, and the clock tree stage's setup margin is 0.10 ns
  (Technology set-up note, Wires before routing and Margins by stage).
- The net-delay figure estimates the longest nets on the netlist that enters
  detailed routing (``10_pre_route``), not on the clock tree stage's: at the
  top, repair and antenna cells had changed 4,543 of the 5,000 longest nets
  between the two, so only 457 could be compared in R08. Now 9 change.
- The top keeps 0.35 ns of setup in hand at the clock tree stage
  (``level_margin`` in its ``setup.tcl``), the loss from the tree to the
  routed layout measured on its own layouts.
- The top gets an ECO on its routed database (``flow/piautos_roc/eco.tcl``):
  hold under the shift constraints with 0.06 ns, then setup and hold under
  the functional ones with 0.05 ns, each round in a session of its own.

The ECO on the layout of R08
----------------------------

Run first on the routed top of R08, the shift round took the fast-corner
hold from -0.017 ns to +0.064 ns (1,433 hold cells, 14 resized) and the
functional round added 411 cells; both routed with no router or antenna
violation. Flat timing across the hierarchy, which had failed in R08, then
passed: func hold +0.091 ns, shift hold +0.060 ns at the fast corner.

Flow figures
------------

Setup WNS at the slow corner, from the flow's own reports (``reports/*_summary.txt``):

.. list-table::
   :header-rows: 1

   * - build
     - level
     - clock tree
     - global route
     - routed
     - ECO
   * - R08
     - link_slice
     - +0.773
     - n/a
     - +0.768
     - +0.768
   * - R08
     - piautos_roc
     - +0.402
     - n/a
     - +0.061
     - n/a
   * - fitted estimate, top margin 0.10 ns
     - link_slice
     - +0.780
     - +0.729
     - +0.774
     - +0.774
   * - fitted estimate, top margin 0.10 ns
     - piautos_roc
     - +0.485
     - -0.364
     - +0.097
     - n/a
   * - R09 (fitted estimate, top margin 0.35 ns)
     - piautos_roc
     - +0.575
     - -0.123
     - +0.355
     - +0.176

After placement, with ideal clocks, setup WNS read +0.973 ns in the slice
and +0.571 ns at the top (``7_place``).

With the top's clock tree repairing every endpoint to 0.35 ns rather than
0.10 ns, the routed top gained 0.258 ns. After the ECO its worst setup
endpoints are scan data pins (``SCD``) and the slices' ``scan_in`` pins,
which the functional constraints time at 7.142 ns and which now carry the
shift round's hold cells (+0.176 ns).

``make check-correlation-LEVEL`` on R09:

.. list-table::
   :header-rows: 1

   * - figure
     - link_slice
     - piautos_roc
     - bound
   * - net delay, mean error
     - 7.3%
     - 20.8%
     - 10%
   * - net delay, signed mean error
     - -0.9%
     - -20.0%
     -
   * - nets beyond 25%
     - 14
     - 324
     - 0
   * - post-CTS WNS less margin
     - 0.680 ns (margin 0.10)
     - 0.225 ns (margin 0.35)
     -
   * - routed WNS
     - 0.774 ns
     - 0.355 ns
     -
   * - WNS gap
     - 0.094 ns
     - 0.130 ns
     - 0.150 ns
   * - endpoints failing only after route
     - 0
     - 0
     - 0

The WNS figure now holds at both levels. The net-delay figure misses at
both: on the slice by 14 nets beyond 25% (worst +36.4%,
``g_link[0].u_queue.read_word[29]``, 938 um, an SRAM output estimated high),
on the top by its mean and 324 nets. The top's long nets are estimated low:
``net3118`` runs 1,568 um between an inverter at the strip's foot and its
flop, and the router took it up 370 um to Metal5 near the die's top edge and
back, round full tracks, so it extracted at 1,647 ps against 737 ps
estimated. No per-um value follows detours of that kind.

Two other estimates tried on the same databases
-----------------------------------------------

Each on ``10_pre_route`` of both levels, against the same extraction:

.. list-table::
   :header-rows: 1

   * - estimate
     - link_slice mean, beyond 25%
     - piautos_roc mean, beyond 25%
   * - fitted per-um values (adopted)
     - 7.3%, 14
     - 20.8%, 324
   * - the router's forecast from the kit's extraction rules
     - 6.2%, 3
     - 13.8%, 152
   * - global routes, with the forecast
     - 7.3%, 26
     - 16.2%, 175

The router can foretell extraction from the rules file, which is closest on
both levels, but its estimate gives the slow and the fast corner the same
capacitance (0.1287 and 0.1297 pF on one net, against 0.1683 and 0.1346 pF
with the corner spread that sign-off applies). The flow would then repair
setup at the slow corner on 12% too little capacitance, so it is not
adopted. Estimates from the global routes, which know the layers, were no
closer. The figure stays in ``signoff/pending`` after these three attempts
(R06, the netlist entering routing, and this one) with the figures above.
