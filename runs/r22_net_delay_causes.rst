R22 net delay: repeaters, fences, reset tree and routing capacity
=================================================================

Release 1.0 left the net-delay figure at 9.9% mean error with 63 of the
1,000 longest nets beyond 25% at the top, and 7.1% with 11 in the slice
(R16). This run tried four changes at the causes that R13, R14 and R21 left,
each different from the attempts of R06 to R14, on the tree of ``8541892``
with each change laid out from the stage that it touched, 4 threads a run.
The top's variants used the release slice; the slice's variant used the
release top flow.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - change
   * - A
     - repeaters: every net of the top's own logic bounded at 1,000 um, about the
       shortest spacing within 5% of the best for ``sg13g2_buf_8`` (Technology
       set-up, Repeaters on long wires), at placement, the clock tree and the
       global routes
   * - E
     - the queue-count and lock-loss registers fenced above the slice pins
       they take, and the synchronized reset built as a planned tree of
       dont_touch buffers in groups of eight (``flow/common/reset_tree.tcl``)
   * - D
     - A and E together
   * - F
     - global-route capacity from the routed usage: Metal2 adjustment 0.50 in
       place of 0.65, Metal3 0.25 in place of 0.50
   * - G, H
     - E with F's adjustments and TopMetal2 at 0, and E with TopMetal2 at 0
       alone
   * - S1
     - the slice's estimate at the layers' own resistance and its own
       capacitance (0.472 ohm/um, 0.147 fF/um, R21's layer model in one value
       for both directions)

Figures at the top, the placement estimate read on ``10_pre_route`` against
the routed extraction, and the WNS figure from ``9_cts`` to ``10_route``:

.. list-table::
   :header-rows: 1

   * - try
     - setup WNS placed / tree / global route / routed (ns)
     - trial global route: overflow, busiest column
     - route stage overflow, first / entering detailed routing
     - routed over estimated length, compared nets
     - mean error, nets beyond 25%
     - WNS gap, endpoints failing only after route
   * - release
     - 0.361 / 0.264 / -0.342 / 0.148
     - n/a
     - 1,246 / 1,067
     - 1.11
     - 9.9%, 63
     - 0.016, 0
   * - A
     - 0.368 / 0.278 / -0.382 / 0.149
     - 1,525, 62.2%
     - 2,134 / 159
     - 1.19
     - 12.6%, 108
     - 0.029, 0
   * - D
     - 0.503 / 0.347 / -0.249 / 0.464
     - 313, 68.4%
     - 239 / 380
     - 1.18
     - 12.3%, 92
     - 0.217, 0
   * - E
     - 0.522 / 0.229 / -0.189 / 0.210
     - 1,347, 66.6%
     - 336 / 733
     - 1.14
     - 9.6%, 50
     - 0.081, 0
   * - F
     - 0.361 / 0.264 / -0.074 / 0.267
     - 311, 61.1%
     - 1,445 / 33
     - 1.09
     - 12.0%, 88
     - 0.103, 0
   * - G
     - 0.522 / 0.229 / -0.191 / 0.171
     - 64, 68.0%
     - 84 / 83
     - 1.09
     - 11.4%, 72
     - 0.042, 0
   * - H
     - 0.522 / 0.229 / 0.019 / 0.400
     - 293, 69.3%
     - 385 / 568
     - 1.14
     - 11.0%, 65
     - 0.270, 0

The slice with S1 read 7.3% and 6 nets beyond 25% (release 7.1% and 11),
with a WNS gap of 0.123 ns (0.132 ns).

Reading the results
-------------------

- Repeaters (A, D). The bound cut 1,604 nets at placement and 983 more on
  the global routes, and the figure got worse at every count. The strip's
  longest nets lie where a repeated wire is within 5% of its best delay per
  mm anyway, and the nets that the estimate misses differ from their
  neighbours of the same length in cuts and neighbours, not in length. Not
  adopted.
- Fences and reset tree (E). Of the 63 release nets, 9 ran into the
  queue-count and lock-loss registers; with the registers above their slices,
  2 are left, and the figure went to 9.6% and 50. The fenced registers
  needed the reset tree: with repair's tree their recovery had missed by
  3.2 ns in R14's E18, and the planned tree of 1,171 buffers (5,250 sinks)
  leaves them 1.98 ns of recovery slack after the clock tree. Placed WNS
  rose from 0.361 to 0.522 ns. Adopted.
- Routing capacity (F, G, H). On the routed E layout the detailed router
  uses up to 85% of Metal3's tracks (99th percentile 82%) and up to 49% of
  Metal2's in the routing cells where the global route counts overflow, and
  routes them without violations (``scripts/routed_usage.py``). The
  overflow is therefore the adjustment's, not the design's. With the
  adjustments taken from that usage (F, G) the route entered detailed
  routing with 33 and 83 tracks of overflow, and the routes came out
  straighter (1.09 against 1.14), but the estimate, whose per-um values
  carry the cut density of the release routing, then read the straighter
  nets high and missed the mean bound (11.4% and 12.0%). TopMetal2 at 0
  (H) left 103 hops off TopMetal2, as R21 found, and broke the WNS bound.
  Not adopted; the release adjustments stay.
- Slice estimate (S1). The layers' own resistance follows the slice's
  straight nets along the SRAM halos and on Metal5, which R13 had left
  estimated high. Adopted.

The global-route reading of R21, with the backbone hops priced on their
layer, was also taken on each top: release 8.5% and 29 nets, A 9.0% and 40,
D 9.0% and 31, E 9.3% and 24, F 12.8% and 72, G 13.4% and 76, H 11.8% and 65.
No session can price the hops so while it reads the other nets on their
global routes, so it is recorded, not adopted.

With spare cells
----------------

The spare cells (R20) went into both levels at the same time, and every
change above moves the placement of the whole strip, so the adopted set was
laid out again with them, beside three variants. The top's figure moved by
up to 2.7 points of mean error and 37 nets between these layouts:

.. list-table::
   :header-rows: 1

   * - layout, all with spares
     - slice: mean, beyond 25%, WNS gap
     - top: mean, beyond 25%, WNS gap
     - top nets beyond 25% into the count registers / slice broadcast
     - top route stage overflow entering detailed routing
   * - release flows (R20)
     - 7.6%, 17, 0.128
     - 9.6%, 52, 0.153
     - n/a
     - n/a
   * - V1: S1 slice, release top flow
     - 7.0%, 6, 0.163
     - 10.3%, 58, 0.256
     - 8 / 9
     - 462
   * - V2: E top, release slice
     - 7.6%, 17, 0.128
     - 10.0%, 53, 0.126
     - 0 / 20
     - 537
   * - V3: S1 slice, E's reset tree without the fences
     - 7.0%, 6, 0.163
     - 10.1%, 64, 0.114
     - 6 / 11
     - 470
   * - I2: S1 slice, E top
     - 7.0%, 6, 0.163
     - 12.3%, 81, 0.036
     - 2 / 30
     - 845
   * - adopted: I2 with the constraints read behind the wires in every ECO
       round (R18) and the slice's clock tree margin at 0.05 ns
     - 7.6%, 7, 0.011
     - 9.5%, 44, 0.111
     - 1 / 7
     - 1,992

The fences take the count-register nets out of the misses in every layout
(6 to 8 without them, 0 to 2 with them), and the slice's estimate keeps its
misses at 6 or 7 against 17. The rest of the top's spread is the broadcast
nets into the slices, 7 to 30 of them beyond 25%, which the router detours
by up to twice their length along the top of the strip when the foot of the
strip is full, and the estimate cannot foresee. In the adopted layout the
44 nets left are 31 estimated high and 13 low: 13 detoured by more than 1.3
times, 8 backbone hops, 7 broadcast nets and 1 count-register net.

The slice's WNS figure rose to 0.163 ns with its new estimate, because the
clock tree stage now reads 0.02 to 0.06 ns below the routed layout rather
than above it, and the 0.10 ns margin counted against it. The slice's
margin at that stage was derived again as 0.05 ns (Technology set-up,
Margins by stage), which gives 0.011 ns.

The adopted top entered detailed routing with 1,992 tracks over the
adjusted capacity. In those routing cells the detailed router uses up to 82%
of Metal3's tracks and 53% of Metal2's, without a violation
(``make routed-usage-piautos_roc``)::

    layer      tracks   mean    p90    p99    max  hot mean  hot p99  hot max
    Metal2       15.0   0.18   0.31   0.44   0.59      0.21     0.43     0.53
    Metal3       17.1   0.41   0.58   0.70   0.86      0.53     0.75     0.82
    Metal5       17.1   0.49   0.65   0.76   0.91      0.59     0.78     0.88

What was not done
-----------------

- The net-delay figure still misses its second bound at both levels.
- No global route of the top is free of overflow against the adjusted
  capacity. The capacity that removes it (F, G) is known, and is not used.
- The global routes' reading of the figure could not be made with the hops
  priced on their layer in one session, so it stays a record.


After this run
--------------

The release run of the adopted set (R23) found that the slice's SRAM pairs
broke two spacing rules where they abut, and the pairs were set apart, first
by 0.84 um and then by 2.52 um (R24). That moved every cell of the slice a
little, and the top was laid out again on the new slice views with nothing
else changed:

.. list-table::
   :header-rows: 1

   * - SRAM pair gap
     - slice: mean, beyond 25%, WNS gap
     - top: mean, beyond 25%, WNS gap
     - top's broadcast nets beyond 25%, read low
   * - 0 (R23)
     - 7.6%, 7, 0.011
     - 9.5%, 44, 0.111
     - 3
   * - 0.84 um
     - 7.5%, 8, 0.019
     - 12.1%, 91, 0.145
     - 29
   * - 2.52 um (R24, released)
     - 8.8%, 11, 0.137
     - 9.7%, 47, 0.185
     - 13

The detoured broadcast nets of the 0.84 um layout climb to 1,077 to 1,366 um
(median 1,284 um) on their way between the intake and the slice pins at the
foot of the strip (884 um), that is, to the top of the strip. The top's WNS
figure also moves with the layout: the loss of setup from the clock tree
stage to the routed top was 0.211, -0.045 and 0.285 ns on the three layouts,
so the 0.10 ns margin left gaps of 0.111, 0.145 and 0.185 ns, and the
released one misses the bound.
