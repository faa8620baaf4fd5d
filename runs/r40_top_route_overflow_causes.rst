R40 the top's global-route overflow and WNS figure, at their causes
===================================================================

Release 2.0 (R37) entered the top's detailed routing 499 tracks over the
global route's adjusted capacity (R37's record gave 351, the count of the
route stage's first global route; the whole global route after the repair,
which the detailed router starts from, gave 499), and its WNS figure missed:
the routed top read -0.022 ns on three ``backbone_in`` endpoints that met
after the clock tree. This run looked for the causes of both on R37's
layout and tried fixes in scratch work trees, each laid out from the
floorplan on 6 threads, with the slice unchanged (its final DEF stayed
byte-equal to R37's). The adopted fixes are in commits ``4bb9f0e`` (tools)
and ``fed0cdc`` (flow).

One clock net routed 560 um for 25 um
-------------------------------------

Of R37's 499 tracks, 333 were vertical, in the gcell column x 36.0 to
43.2 um along the whole west margin (capacity 5, usage 8 to 10), and the
nets there were hold cells on the backbone inputs. The route stage's hold
repair had added 1,519 cells, after which its global routes read setup at
-1.684 ns.

The hold repair answered a clock that the global route read 1 ns late:
``u_backbone.west_stage_q[72]`` received ``core_clk`` at 1.95 ns on the
placement estimate and at 2.85 ns on the global routes (the detailed routes
gave 1.82 ns). The difference lies in one net: ``clkbuf_9_1_0_core_clk``
(``sg13g2_buf_1`` at x 18.2 um) drives ``clkbuf_10_1__f_core_clk`` at x 34.1
um, 16 um east and 7.5 um north. Its global route ran west to the die edge,
up the margin to y 885 um, east along the slice's top edge and down the
column at x 36 to 43.2 um: 560 um, 0.120 pF against 0.008 pF, 0.76 ns of
slew, and 0.45 ns plus 0.27 ns in the next buffer.

The cause is the gcell grid. Gcells are 7.2 um squares from the die origin;
the west margin is 38.88 um wide, so the gcell from x 36.0 to 43.2 um holds
the margin's last 2.88 um and 4.32 um of slice, whose view blocks every
layer up to TopMetal1. That gcell keeps a little vertical capacity and no
horizontal capacity, so a pin in it is reached only along the column from
the strip. The clock tree builder had legalized one buffer there; it was the
only cell there before routing. The fix keeps each margin's strip that
shares a gcell with a slice free of cells (x 36.00 to 38.88 um and 4,065.60
to 4,068.00 um, ``flow/piautos_roc/floorplan.tcl``).

Global route settings on the repaired top
-----------------------------------------

With the keep-outs alone (x2) the whole global route gave 3,799 tracks, 384
of them vertical at capacity 7 under the TopMetal1 stripes, where the full
4 um via stack from each rail closed about ten Metal2 and Metal4 tracks, as
it had in the slice (R32). With four cut columns, as in the slice (x1), it
gave 2,549. We then read the global router's own log on x1's repaired
netlist (``10_pre_route``) with the route stage's adjustments:

.. list-table::
   :header-rows: 1

   * - global route on x1's repaired top
     - tracks over the adjusted capacity
     - what the log showed
   * - as the flow ran it
     - 3,279 (Metal3 1,990, TopMetal2 722, Metal5 300, Metal2 262)
     - after nine rounds no gcell edge was short of tracks; the router then
       started again with the upper layers off their tracks and
       ended four rounds later
   * - ``-congestion_iterations 200``
     - 3,279
     - the same rounds; the limit is not what ends it
   * - incremental passes after it
     - 3,279
     - nothing rerouted
   * - on the tracks (the router's option)
     - 1,229 (TopMetal2 555, Metal3 569)
     - no restart; the rounds go on to 1,229
   * - TopMetal2 at no adjustment
     - 2,055
     - the restart again
   * - both
     - 333
     - adopted

The router counts TopMetal2 (4.0 um pitch) at one track to a 7.2 um gcell
row (101,867 track edges for about 108,000 gcell edges), where the
floorplan puts the 128 backbone hops on 152 tracks over the slice row. No
cell has a pin on TopMetal2, so the adjustment, which reserves room for pin
access, is set to 0 for it; the global routes then keep to the tracks
that detailed routing uses (the router's option, held in ``tools/layout_stage.tcl``).

The adopted top (x3)
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R37
     - x3 (``fed0cdc``)
   * - first global route of the route stage (tracks)
     - 351
     - 251
   * - hold cells of the repair on the global routes
     - 1,555
     - 1,101
   * - setup on the global routes after the repair
     - -1.684 ns
     - -0.123 ns (TNS -0.21 ns)
   * - whole global route entering detailed routing (tracks)
     - 499
     - 341
   * - post-CTS / routed setup
     - +0.339 / -0.022 ns
     - +0.494 / +0.443 ns
   * - after the ECO rounds, setup / hold
     - +0.030 / +0.058 ns
     - +0.164 / +0.052 ns
   * - WNS gap, endpoints failing only after route
     - 0.273 ns, 3
     - 0.049 ns, 0
   * - net delay, mean error and nets beyond 25%
     - 17.6%, 218
     - 17.9%, 241
   * - spare flops' clock, worst slew and offset
     - 208 ps, -153 ps (check fails)
     - 150 ps, -136 ps (check passes)
   * - clock-path slew, worst pin (slow)
     - 0.208 ns
     - 0.194 ns

The worst setup path after the ECO rounds is now ``scan_in[14]`` into slice
3 in the functional mode, through the shift round's hold cells.

What is left of the overflow
----------------------------

All 341 tracks are horizontal, in the strip, on the gcell edges that cross
the TopMetal1 stripes (capacity 19 to 21 there, 22 to 25 elsewhere), 132
of them between x 3,000 and 3,500 um, the allocator's western edge that R31
found. Two causes remain, neither fixed:

- The backbone hops. With the router's one TopMetal2 track to a gcell row,
  128 hops cannot all stay over the slices: on x3's repaired netlist the
  global route laid 83 hops partly off TopMetal2 and 51 along the strip,
  where the detailed router keeps every hop on TopMetal2. 164 of the 341
  tracks are on edges that such a hop crosses. Taking the hops out of the
  global route's hands (routed beforehand on their tracks and given to the
  detailed router as guides) was not tried.
- The via stacks from the rails to the TopMetal1 stripes, which take two to
  three Metal3 and Metal5 tracks at every rail they join. As an experiment
  only, half of them in the strip were removed, so that each rail there is
  fed at every other stripe of its net: the same global route then ended
  at 99 tracks, 60 of them on hop edges. Laid out from the floorplan with
  the same change in the grid script (x4), the top placed and repaired
  differently, the whole global route entered detailed routing with 350
  tracks and the repair on the global routes ended at -0.409 ns with 1,769
  hold cells, so it was not adopted.

The top therefore still enters detailed routing over the adjusted capacity,
with 341 tracks instead of 499. The detailed router finishes without a
violation.
