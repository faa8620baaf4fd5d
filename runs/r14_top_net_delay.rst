R14 the top's net delay at its cause
===================================

On the tree of ``2660575`` with the partition of R13, in a separate checkout
and build, each try laid out from the stage that it changed. R12 had left
the top's net-delay figure at 20.8% mean error with 324 of the 1,000
longest nets beyond 25%, estimated low. Earlier attempts (R06, R09, R11)
had changed only the estimate. This run looked at the routing that the
estimate is compared with.

The top on the R13 slice, with the flow of R12, is the starting point:

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R12 flow on the R13 slice
   * - setup WNS placed / clock tree / global route / routed (ns)
     - 0.571 / 0.575 / -0.123 / 0.355
     - 0.571 / 0.550 / -0.331 / -0.042
   * - net delay, mean error / nets beyond 25%
     - 20.8% / 324
     - 20.1% / 283
   * - routed length over half-perimeter, longest nets
     - 1.26
     - 1.25
   * - WNS gap (bound 0.150 ns)
     - 0.130 ns
     - 0.241 ns, one endpoint failing only after route

Cause
-----

Three things were found in the global route of the R12 placement (1,384
nets cross the strip's busiest column, x = 2,800 um, on Metal3 and Metal5):

- The overflow sat in one place, 2,500 to 3,250 um east and the lowest 200
  um of the strip. The placement density map shows why: at a density of
  0.60 the placer packed the admission, allocator and queue-count logic
  there at twice the cell density of the strip's west half, and left both
  ends of the strip empty. 522 of the nets across column 2,800 were short
  nets of that logic, 489 broadcast bits on their way to the slices.
- The backbone hops run on TopMetal2 over the slices in the routed layout,
  but the global router did not find their tracks for 35 of the 128 and laid
  those, and parts of 14 others, along the foot of the strip on Metal3 and
  Metal5 (135 mm of guide). The detailed router then ignores those guides,
  so they hold tracks that nobody uses, exactly where the strip is full.
- The longest nets that the estimate misses most are the links' queue
  counts from the slices to the queue-count registers. They run 1.4 to 1.6
  times their half-perimeter, because the router takes them up through the
  intake fences to the strip's top edge and back, where Metal5 is free. The
  rest of the error is a bias: straight nets in the strip also read low,
  since the strip's wires have more neighbours than the slice's, on which
  the wire values were fitted.

Attempts
--------

Each idea was judged at global route first (``8_global_route``, overflow
against the adjusted capacity), and routed only where that looked better.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - placed WNS
     - global-route overflow, busiest column
     - outcome
   * - E1, E2
     - placement density 0.50, 0.45
     - -1.315, +0.468
     - 8,590 and 13,927, 62.7% and 61.5%
     - the placer pushed strip logic into the 34 um margins beside the
       slices, which then overflowed vertically
   * - E3
     - density capped at 45% over the hot spot
     - -5.073
     - 7,113, 78.7%
     - cells piled up at the cap's edges
   * - E4
     - Metal3 adjustment 0.35 in place of 0.50
     - n/a
     - 1,731, 64.1%
     - more overflow, moved to the south margin
   * - E5
     - TopMetal2 adjustment 0
     - n/a
     - 2,036, 63.7%
     - 101 backbone hops on TopMetal2 (93 before), overflow moved to
       Metal2 and Metal3
   * - E6, E10
     - backbone hops left out of global routing
     - n/a
     - 749 and 12, wire 7.03 m against 8.10 m
     - the phantom tracks are gone, but the detailed router then fails to
       converge on the hops without guides (E11: over 1,000 violations
       after six iterations), and guides added afterwards by an incremental
       route bring 1,977 tracks of overflow back; not adopted
   * - E7, E8
     - margins closed to strip logic (backbone port buffers beside their
       stages, soft blockages), density 0.50 and 0.45
     - +0.688, +0.510
     - 283 and 33, 63.8% and 63.6%
     - adopted with 0.45
   * - E13 to E15
     - long nets bounded to 1.08 times their span (two and three pins), or
       all nets over 400 um
     - as R12 or E12
     - n/a
     - two-pin nets straighter (1.21 to 1.10), multi-pin nets longer (1.30
       to 1.41), no gain in the figure (20.4%, 19.5%, 19.7%) and routed WNS
       down to -0.086 ns; not adopted
   * - E18
     - E17 with the admission, allocator and queue-count registers fenced at
       the centre, to shorten the queue-count nets
     - -3.205
     - n/a
     - the reset tree's recovery paths to the counters missed by 3.2 ns at
       placement; stopped there, as the same fence had overflowed in R03
   * - E16
     - E8 with the top's own wire estimate (below) and the clock tree
       margin of the technology set-up
     - +0.460
     - 890 at the trial route; 282 at the route stage, 333 after repair
     - adopted
   * - E17
     - E16 with a whole global route after the repair on global routes
     - +0.460
     - 240 at the route stage
     - adopted

With the margins closed and the density at 0.45 (E12), the figure went from
20.1% and 283 nets to 17.8% and 205, the routed WNS from -0.042 to
+0.125 ns, and the signed error stayed at -16%: the placement cured some
detours, and the rest of the miss is the bias.

Wire estimate of the top
------------------------

The bias was fitted on the routed E12 layout, by reading the same netlist's
estimate at three values and keeping the one with the smallest signed mean
error. R and C were scaled from the technology set-up's values in the ratio
that R11's physical fit on the routed top had found (1.24 for R, 1.32 for
C):

.. list-table::
   :header-rows: 1

   * - signal wire, per um
     - mean error
     - signed mean
     - nets beyond 25%
   * - 0.987 ohm, 0.154 fF (technology set-up, fitted on the slice)
     - 17.8%
     - -16.1%
     - 205
   * - 1.10 ohm, 0.178 fF
     - 10.8%
     - -4.5%
     - 72
   * - 1.16 ohm, 0.190 fF
     - 10.2%
     - +1.5%
     - 64
   * - 1.228 ohm, 0.204 fF (R11's fit)
     - 12.5%
     - +8.5%
     - 92

The top's ``setup.tcl`` now sets 1.16 ohm/um and 0.190 fF/um
(``level_wire``), and every stage of the top plans with them. With that
estimate the clock tree stage lands close to the routed result, so the
top's own clock-tree margin of 0.35 ns was dropped for the technology
set-up's 0.10 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - R12 flow, R13 slice
     - E12
     - E16
     - E17
     - adopted
   * - setup WNS placed / clock tree / global route / routed (ns)
     - 0.571 / 0.550 / -0.331 / -0.042
     - 0.565 / 0.469 / -0.400 / 0.125
     - 0.460 / 0.327 / -0.194 / 0.313
     - 0.460 / 0.327 / -0.194 / 0.307
     - 0.361 / 0.264 / -0.342 / 0.148
   * - route-stage global-route overflow, first / entering detailed routing
     - 389 / 381
     - 526 / 1,544
     - 282 / 333
     - 282 / 240
     - 1,246 / 1,067
   * - routed length over half-perimeter, all compared / longest 100
     - 1.25 / 1.26
     - 1.19 / 1.18
     - 1.21 / 1.22
     - 1.20 / 1.22
     - 1.16 / 1.14
   * - net delay, mean error (bound 10%)
     - 20.1%
     - 17.8%
     - 10.4%
     - 10.0%
     - 9.9%
   * - nets beyond 25% (bound 0)
     - 283
     - 205
     - 60
     - 55
     - 63
   * - WNS gap (bound 0.150 ns)
     - 0.241 ns
     - 0.006 ns
     - 0.087 ns
     - 0.081 ns
     - 0.016 ns
   * - endpoints failing only after route
     - 1
     - 0
     - 0
     - 0
     - 0

The adopted layout is E17 with one more change: each ``scan_out`` port
stays behind its port buffer after stitching (sign-off's port-buffer check
had found ``scan_out[2]`` on a flop's output that also feeds logic). That
moved the placement, and with it every figure after it, by about as much as
two layouts of one netlist differ. On it the whole global route after repair
left more overflow than the incremental update (1,067 against 685 tracks),
but 0.147 ns of setup after the ECO against 0.077 ns, so it was kept. Setup
after the ECO is 0.147 ns, hold 0.079 ns, and flat timing across the
hierarchy passes in both modes (func setup +0.065 ns, hold +0.005 ns).

Of the 55 nets left beyond 25% in E17, 22 are queue-count nets and other
single-load nets that the router detoured 1.3 to 1.9 times (estimated low),
25 are straight nets with few neighbours, estimated high, six are backbone
hops on TopMetal2 and two are broadcast nets. No per-um value follows both
kinds.

What was not done
-----------------

- The global route never reached zero overflow. What enters detailed
  routing is 240 (E17) to 1,067 (adopted) tracks over the adjusted capacity
  (Metal2 65%, Metal3 50% held back), on edges that all still have free
  tracks, and the router closes with no violations. Our rule of an
  overflow-free global route is not met. The overflow moves by a factor of
  three between layouts that differ only in a few port buffers.
- The backbone's phantom guides stay: keeping the hops out of global
  routing cleared them, but the detailed router did not converge without
  their guides.
- The queue-count registers stay where the placer puts them, east of the
  centre (E18).
