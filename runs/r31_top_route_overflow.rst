R31 the top's global-route overflow before detailed routing
============================================================

The top enters detailed routing with gcell edges over the global route's
adjusted capacity: 512 tracks on 509 edges in R26 (the global router's
overflow report after the repair on the global routes), 1,114 tracks on 1,041 edges in R30. The
detailed router finishes both without a violation. We looked for the cause
with the aim of starting detailed routing at zero overflow. It was not
reached, and the route stage is unchanged.

Where the overflow is
---------------------

We sorted the route stage's congestion report by place. In both layouts
nearly all of it lies in one column of the strip, x 3,000 to 3,500 um, over
the strip's whole height, and nearly all of it is horizontal:

.. list-table::
   :header-rows: 1

   * - tracks over capacity
     - R26
     - R30
   * - total
     - 512
     - 1,114
   * - strip, x 3,000 to 3,500 um
     - 446
     - 939
   * - on edges that a backbone hop crosses
     - 72
     - 171

Counting the nets whose global routes cross each column of the strip gives
about 1,200 at most columns and 1,430 to 1,500 at x 3,100 um, against about
1,300 horizontal tracks that the adjustments leave in a column of the strip.
Most of the nets that cross there begin and end within 800 um of it. The
column is the western edge of the admission, allocator and committed-word
logic, which the placer puts between x 2,900 and 4,100 um. The status
counters (230,000 um2 of registers, a quarter of the top's cell area) take
the western half, pulled there by the APB slave, whose read port gathers
their 1,792 snapshot bits. With timing-driven and routability-driven
placement the placer itself reads the top 5% of the horizontal routes at
1.44 times their capacity, and it cannot spread the allocator further
because the strip is full at the density of 0.45.

The backbone hops add to it. The detailed router keeps them on TopMetal2
over the slices (R21), but the global router gives TopMetal2 about one
track per 7.2 um gcell row, or 0.56 with the adjustment of 0.15, where the
slice row has 152 free tracks for 128 hops. Routed alone on R26's
placement, 67 hops left TopMetal2 with the adjustment of 0.15 and 62 with
none, climbing the margins and channels to run along the bottom of the
strip. In R26's route stage 50 hops ran in the strip, so every column of it
carries about 33 phantom hop routes.

What was tried
--------------

Each try ran the place stage with R30's bound and then ``8_global_route``
in a scratch folder on 4 threads. The placement alone gives 351 tracks
there.

.. list-table::
   :header-rows: 1

   * - try
     - ``8_global_route`` overflow (tracks)
     - outcome
   * - allocator registers fenced in the middle of the strip
     - 46,842
     - its logic stayed in the east, so every net between the two crossed
       the strip
   * - region counters fenced at the west end, link counters at the east
     - over 300,000
     - legalization pushed every repair and reset-tree cell out of the
       fences, up to 878 um, placed setup -5.47 ns
   * - the same fences for both global placements only
     - over 300,000
     - placed setup +0.685 ns, but the link counters' snapshot bits then
       ran along the whole strip to the APB slave
   * - counters fenced for the first placement only
     - 1,148
     - the timing-driven placement spread them back over the western half
   * - the layer adjustments set before the timing-driven placement
     - 613
     - the placer's routing estimate changed nothing
   * - routability-driven placement, density up to 0.60
     - 416
     - the placer raised its density target to 0.486 instead of spreading
   * - allocator cone padded one site a side, density 0.50
     - 1,557
     - overflow spread over the whole strip

On R30's ``9_shift`` the route stage with TopMetal2's adjustment at 0, which
reserves no pin access since no cell has a pin there, gave 788 tracks in
place of 1,114. It was not adopted, because it does not reach zero and R22
found that it broke the WNS bound.

The global route's overflow moves by a factor of two between layouts that
differ little: R30's placement gives 351 tracks at ``8_global_route``
against 1,094 for R26's, but 605 against 281 at the route stage's first
global route. The incremental routes of the ECO rounds end with 5 tracks
(shift) and 2 tracks (func) in R30, against 52 and 1 in R26.

What is left
------------

Zero overflow needs either fewer nets across the allocator's edge or more
horizontal tracks in the strip. The first means placing the status counters
away from the middle without the snapshot bits crossing the strip, which
the present read port does not allow. The second means opening TopMetal2
over the strip, which the supply straps now hold, and would need the
static IR drop measured again. Neither was tried. Until then the top enters
detailed routing with the overflow recorded here, as in every release so
far.
