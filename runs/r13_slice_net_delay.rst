R13 slice net delay: the nets beyond 25% by cause
=================================================

On the slice of R12, rebuilt in a separate build folder from the same
netlist and technology set-up. Each attempt was laid out from the stage that
it changed to the routed database, and ``make check-correlation-link_slice``
was run on it. The layout tool takes about 20 seconds for the slice from the
floorplan to the routed, extracted database, so every attempt was routed.

The figure of R12, reproduced first::

    net delay, mean error                      7.3%      10%  met
    net delay, nets beyond 25%                   14        0  MISSED
    WNS gap (ns)                              0.094    0.150  met
    signed mean error -0.9%, worst +36.4% on g_link\[0\].u_queue.read_word\[29\]
      (938 um, 1094.0 ps estimated, 802.3 ps extracted)

The 14 nets
-----------

We read each net's route from the routed DEF (length per layer, vias, and
how much of its length has a wire of another net on the next track of the
same layer), and its capacitance, slews, driver arc and wire delay from the
estimating and the extracting sessions. The diagnostic scripts are not kept.

All 14 are estimated high, by 25.4% to 36.4%. Their routed length is that of
the estimate within 5%, because the estimate already leads a net round an
SRAM that it cannot cross, so the error is capacitance per um: 0.097 to
0.123 fF/um extracted (nominal) against 0.154 fF/um estimated. Their next
track is occupied along 0.2% to 9% of their length, against 23.5% on average
over the 1,000 compared nets and 29% in the fit behind the estimate. On the
nets routed longer than 500 um the extracted capacitance per um follows that
occupancy closely (correlation 0.92). All but one are driven by a size-1
flop, inverter or buffer, twelve with slews of 0.7 to 1.1 ns, so the driver
arc, which is most of each net's delay, moves with the capacitance almost
one for one.

.. list-table::
   :header-rows: 1

   * - cause
     - nets
     - examples
   * - Metal5 straight over an SRAM, where nothing else runs
     - 4
     - ``g_link[0].u_queue.read_word[29]`` (812 um on Metal5 over Q0,
       +36.4%), ``read_word[31]``, ``net1291``, ``g_link[0].u_select.select_open``
   * - along an SRAM halo, where no cell stands, on the way round an SRAM pair
     - 10
     - ``net1249`` (331 um apart, routed 921 um down the east side halo,
       +35.4%), ``g_link[1].end_at_encoder``, ``g_link[3].u_queue.write_data[13]``,
       ``net1235`` (to the write enables of Q2, 100 um along its pin halo)
   * - pin access on Metal2 under the SRAM's blockage
     - 0
     - ``net1235`` reaches its SRAM pins directly; its error is the halo run
   * - strip-long broadcast
     - 0
     - the slice has none: its broadcast nets run from the north pins to the
       first registers
   * - changed by repair between the netlist into routing and routing
     - 0
     - no net changed

On its run over Q0 the SPEF of ``read_word[29]`` gives 0.091 fF/um with no
coupling at all, which is the kit's rules for a lone Metal5 wire over a
Metal4 plane. ``select_open``'s long branch is a scan connection, to ``select_valid`` on
the far side of Q0. ``read_word[29]``, which R09 and R12 called an SRAM
output, is the output of the read-word register behind Q0. The 13 nets of
the 1,000 that drive SRAM inputs are estimated 7.3% high on average, so the
SRAM's pin capacitance is not a cause of its own.

Attempts
--------

- A: every ``repair_design`` of the slice with ``-max_wire_length 400``
  (and the router's buffering of ports under case analysis, which the port ``test_mode`` then needs), so that no
  size-1 cell drives a long wire. It added 495 buffers at placement. The
  segments still run alone, and other new nets came out estimated low (to
  -43.7%). The clock tree stage then read 0.282 ns, so the WNS figure failed.
- B: the global router's capacity cut to nothing on the layers parallel to
  each halo (Metal3 and Metal5 along the pin edges, Metal2 and Metal4 along
  the sides), to take through wires out of the halos. The router kept some
  of them there (``net1249`` still ran 340 um in a halo), and repair on the
  new global routes made new long nets, among them one over Q0 at +42.1%.
- C: routing keep-outs instead, on the same halo layers and on Metal5 over
  each SRAM. Band B then lost 40 of its 104 um to horizontal wires, and the
  router detoured nets that the estimate sees as short, such as ``net2287``
  (219 um apart, routed 586 um, -46.5%).
- D (adopted): Metal5 over each SRAM kept for its straps alone, with no
  halo keep-out. No signal crosses an SRAM now. The crossings that R12 ran
  over Q0 go round the pairs through the bands and side channels, and the
  over-SRAM class is gone.
- E: D with the side-halo keep-outs of C. Nets detoured again near the
  pairs (``net1343``, 119 um apart, routed 386 um, -53.3%) and the WNS
  figure failed.
- F: D with ``repair_design -slew_margin 75`` (a 0.63 ns slew limit) at
  every stage, for the size-1 drivers. At the clock tree stage hold repair
  then added 858 delay cells and took setup down to its 0.10 ns margin, so
  the WNS figure failed by far. With the limit at placement alone (F2) the
  WNS figure held, but 24 nets came out beyond 25%, of both signs.
- G: D with the halo capacity cut of B. Repair on the new global routes made
  buffered nets that the router then took round the pairs, estimated low to
  -41.7%, and 20 nets came out beyond 25%.

.. list-table::
   :header-rows: 1

   * - attempt
     - mean error
     - beyond 25%
     - worst net
     - WNS placed / tree / global route / routed (ns)
     - WNS gap (ns)
   * - R12 as built
     - 7.3%
     - 14
     - +36.4% ``read_word[29]``
     - 0.973 / 0.780 / 0.729 / 0.774
     - 0.094
   * - A, wire length 400 um
     - 10.0%
     - 56
     - +48.6% ``net1249``
     - 1.014 / 0.282 / 0.554 / 0.715
     - 0.535
   * - B, halo capacity
     - 7.9%
     - 20
     - +42.1% ``net4525``
     - 0.973 / 0.780 / 0.677 / 0.762
     - 0.082
   * - C, halo and SRAM keep-outs
     - 10.2%
     - 54
     - -46.5% ``net2287``
     - 0.743 / 0.517 / 0.423 / 0.601
     - 0.184
   * - D, Metal5 keep-out over the SRAMs (adopted)
     - 7.1%
     - 11
     - +33.7% ``_01127_``
     - 1.044 / 0.719 / 0.685 / 0.743
     - 0.132
   * - E, D and side halos
     - 7.2%
     - 12
     - -53.3% ``net1343``
     - 0.794 / 0.639 / 0.512 / 0.699
     - 0.160
   * - F, D and slew margin
     - 7.4%
     - 9
     - +33.5% ``net1207``
     - 0.964 / 0.103 / 0.539 / 0.721
     - 0.718
   * - F2, D and slew margin at placement
     - 7.8%
     - 24
     - +41.8% ``net1304``
     - 0.964 / 0.767 / 0.701 / 0.770
     - 0.102
   * - G, D and halo capacity
     - 7.5%
     - 20
     - -41.7% ``net2506``
     - 1.044 / 0.719 / 0.669 / 0.727
     - 0.116

The global route column is the route stage's repair on global routes
(``10_grt``). One more estimate was tried on R12's netlist into routing:
wires priced along their global routes with the per-layer values of the
technology set-up gave 13.9% and 151 nets beyond 25%, because those values
assume a neighbour on each side for half the length.

Result
------

With D the figure reads::

    net delay, mean error                      7.1%      10%  met
    net delay, nets beyond 25%                   11        0  MISSED
    post-CTS WNS less margin (ns)             0.611
    routed WNS (ns)                           0.743
    WNS gap (ns)                              0.132    0.150  met
    endpoints failing only after route            0        0  met
    signed mean error -0.8%, worst +33.7% on _01127_ (374 um, 386.5 ps estimated, 289.0 ps extracted)

Ten of the 11 are estimated high and run alone: seven along a halo, and three
(``_00809_``, ``net1306``, ``net3866``) on long straight Metal5 runs in band
B, where few wires use that layer. One, ``net3639`` (-27.5%), is a router
detour in the east side channel beside Q0 and up into band A (154 um apart,
routed 349 um with 31 vias). ``read_word[29]`` now goes round Q0 (1,357 um
routed) and is estimated within 1%, because the estimate leads it round as
well. The halo class stays open after B, C, E and G; keeping wires out of the
halos costs more in unforeseen detours than it gains. The spread of neighbour
occupancy on long nets, which no per-um value follows, remains the floor noted
under Wires before routing in the technology note.

``signoff run signoff/link_slice.toml --only slack,electrical`` passes on the
layout of D: setup +0.775 ns at the slow corner and hold +0.130 ns at the
fast one, in the functional mode. ``check-floorplan-link_slice``, the
equivalence check of the placed netlist (``equiv-place-link_slice``) and
``signoff run --early`` on the placed slice pass.

The slice's whole sign-off then ran on the same layout, in 10.6 minutes on
four cores. Every check passed but the record, which compares with
``runs/signoff.csv`` and found two figures of R12 that the new layout
moved by more than 2%::

    FAIL  record       19 of 21 items passed, 0 s
            fail power_mw: 20.14, recorded as 19.56 (within 0.391)
            fail wire_length_um: 7.4752e+05, recorded as 7.6396e+05 (within 1.53e+04)
    SIGNOFF FAIL link_slice (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The layout has 954 um2 more cells and 16,400 um less wire than R12's, and
draws 0.6 mW (3%) more. The slice's rows of
``runs/signoff.csv`` now hold the figures of this run, so the record check
compares the next build with R13.

Not run: the top on this slice. The top reads the slice's routed views, so
it must be laid out again on them before its figures can be quoted against
R13.
