R21 wire estimate from the layers' own values
=============================================

Release 1.0 misses the second bound of the net-delay figure at both levels
(R16: slice 7.1% mean error with 11 nets beyond 25%, top 9.9% with 63). Its
per-um resistance (0.987 ohm/um in the slice, 1.16 ohm/um at the top) is 2.2
to 2.6 times that of Metal2 to Metal5 (0.44 ohm/um). This run asked how much
of that the slow corner explains, what the rest is, and whether an estimate
built from the layers' own R and C, with the cuts charged where they arise,
follows the longest nets better.

Every model was judged offline on the release layouts of both levels (the
build of R17, whose figures equal R16's): the net estimates on
``10_pre_route``, the endpoints on ``9_cts``, both against the routed
extraction of ``10_route``, with ``scripts/correlation.tcl`` and a settings
file (``CORRELATION_SETTINGS``) that sets the model's values after the
technology set-up is read. The check reproduced R16 to the net before any
model was tried. Sessions ran on 2 threads.

Slow corner
-----------

The slow corner accounts for none of the factor. The flow extracts with the
kit's OpenRCX rules (0.44 ohm/um on Metal2 to Metal5) and scales only the
capacitance to the corners (1.12 slow, 0.88 fast), so the extraction that
the figure compares with has the same resistance at every corner. The kit's
maximum rule set would give 0.520 against 0.444 ohm/um nominal, a factor of
1.17, and is not used.

What the rest is
----------------

``flow/tech/wire_fit.py`` reads every wire and cut of the 1,000 compared
nets from the routed DEF, their resistance and capacitance from the nominal
routed SPEF, and the length of their placement estimate from
``10_pre_route``. The backbone hops, which the estimate prices on their own
layer, are left out of the fits. Its report (``build/tech/wire_fit/LEVEL.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - link_slice
     - piautos_roc
   * - extracted resistance, fitted on wire and cuts
     - 0.440 ohm/um, 20.0 ohm a cut
     - 0.412 ohm/um (top metals included), 20.6 ohm a cut
   * - share of routed length, Metal2 / 3 / 4 / 5
     - 0.09 / 0.23 / 0.28 / 0.40
     - 0.07 / 0.38 / 0.14 / 0.39
   * - routed length over the estimate's
     - 1.073
     - 1.150
   * - cuts, fitted per pin and per mm of horizontal and vertical wire
     - 2.7, 14.6, 8.5
     - none, 24.6, 28.4
   * - nominal capacitance per routed um, Metal2 / 3 / 4 / 5 (fF)
     - 0.142 / 0.157 / 0.123 / 0.136
     - 0.111 / 0.201 / 0.173 / 0.198
   * - next track taken, share of length
     - 0.25
     - 0.56

The extracted resistance is exactly the layers' own plus 20 ohm a cut, so
the rest of the factor is cuts. They do grow with length: the router changes
layer along a run (Metal3 to Metal5 through Metal4 and back) wherever the
next track is taken, and at the top a fit per pin explains the cuts no better
than their mean (rms 19.0 cuts against 9.1 for the fit per mm). The density
spreads widely between nets of the same length. ``_28400_`` (``sg13g2_inv_8``,
1,913 um, +98.5% in R16) has 10 cuts on 1,923 um of wire, 5 per mm, while
``net3150`` (1,861 um, one load) has 78, 38 per mm. Straight nets on free
tracks have few cuts and few neighbours, so they extract low, and nets taken
through full tracks extract high. No value per um, nor one per pin, follows
that. The capacitance also differs by level, because the strip's long nets
run among more wires than the slice's.

What each stage can express
---------------------------

- Placement and the clock tree stage have no routes. The router's placement
  estimate takes ``set_wire_rc`` per um, separately for horizontal and
  vertical wire (``-h_resistance``, ``-v_capacitance`` and the like), and
  charges one cut at each pin at the mean resistance of the cut layers inside
  the signal layers (``Via2`` to ``Via4`` here, 20 ohm). A net given its own
  layers (the backbone hops) takes their resistance but the ``set_wire_rc``
  capacitance. Clock trunks take their
  layers' values. A cut per bend or per layer change cannot be expressed.
- The route stage has global routes. ``estimate_parasitics -global_routing``
  prices each piece by its layer (``set_layer_rc``) and each layer change by
  its cut layer (``set_layer_rc -via``), the stack from each pin included.
  ``10_pre_route`` keeps these routes, and ``CORRELATION_WIRES=global_routing``
  now has the check read the nets on them.
- The routed stages are extracted.

Models
------

Values at the typical corner, written by ``flow/tech/wire_fit.py`` as
settings files. Capacitance is scaled by 1.12 at the slow corner and by 0.88
at the fast one in every model, and resistance is kept, as the extraction
does.

- Release: the per-um values in use (slice 0.987 ohm/um and 0.154 fF/um, top
  1.16 and 0.190).
- Layers (P): the layers' own resistance and, per direction, the layer mix's
  capacitance at the level's neighbour share, both lengthened by the detour.
  Cuts only as the router's one per pin. Slice 0.472 ohm/um, 0.148 fF/um
  horizontal and 0.145 vertical. Top 0.506 ohm/um, 0.219 and 0.205.
- Layers with the top's capacitance kept: 0.475 ohm/um with 0.190 fF/um, set
  by hand to separate the resistance from the capacitance.
- Layers and cuts: P plus the fitted cuts per mm of each direction at the
  mean cut resistance. Slice 0.765 ohm/um horizontal and 0.641 vertical, top
  0.993 and 1.069.
- Global routes (G): the nets read on the global routes, each layer at its
  own resistance and at the capacitance of the level's neighbour share, 20
  ohm a cut. Placement and the clock tree stage keep the release values.
- Global routes at the technology set-up's layer values, a neighbour over
  half the length, as the route stage prices them today.

Results
-------

The layout is the release one in every row: route-stage global-route
overflow 25 and 21 tracks in the slice and 1,246 and 1,067 at the top
(first route and entering detailed routing), routed length over
half-perimeter 1.24 in the slice and 1.11 at the top over the compared nets
(1.16 and 1.00 over the longest 100). Routed setup WNS is 0.743 ns in the
slice and 0.148 ns at the top. WNS at each stage is read with the model, the
global route on ``10_pre_route``. No model made an endpoint fail only after
routing.

.. csv-table:: link_slice
   :header: model, mean error, signed mean, "beyond 25% (high, low)", "WNS placed / clock tree / global route (ns)", WNS gap (ns)

   release, 7.1%, -0.8%, "11 (10, 1)", 1.044 / 0.711 / 0.667, 0.132
   layers, 7.5%, -3.7%, "3 (1, 2)", 1.046 / 0.719 / 0.667, 0.124
   layers and cuts, 7.4%, -3.4%, "3 (1, 2)", 1.046 / 0.718 / 0.667, 0.125
   global routes, 6.2%, -0.4%, "6 (5, 1)", 1.044 / 0.731 / 0.712, 0.112
   "global routes, set-up's values", 12.9%, +12.5%, "135 (135, 0)", 1.044 / 0.711 / 0.667, 0.132

.. csv-table:: piautos_roc
   :header: model, mean error, signed mean, "beyond 25% (high, low)", "WNS placed / clock tree / global route (ns)", WNS gap (ns)

   release, 9.9%, -2.0%, "63 (37, 26)", 0.361 / 0.264 / -0.358, 0.016
   layers, 10.6%, -0.1%, "88 (56, 32)", 0.234 / -0.037 / -0.358, 0.285
   "layers, top's capacitance kept", 14.5%, -10.7%, "132 (14, 118)", 0.378 / 0.317 / -0.358, 0.069
   layers and cuts, 11.3%, +7.0%, "95 (88, 7)", 0.212 / -0.054 / -0.358, 0.302
   global routes, 16.0%, +8.1%, "105 (103, 2)", 0.361 / 0.264 / -0.462, 0.016
   "global routes, set-up's values", 16.2%, +3.6%, "99 (89, 10)", 0.361 / 0.264 / -0.358, 0.016
   "global routes, hops on TopMetal2", 8.5%, -0.1%, "29 (27, 2)", as global routes, 0.016

The last row takes the 128 backbone hops from the release estimate, which
keeps to their layer, and every other net from the global routes. It was
put together from the two estimate tables, net by net, and no session can
read it so today.

Reading the results
-------------------

In the slice the models with the slice's own neighbour share all do better
than the release values on the count, because the slice's nets beyond 25%
were straight nets estimated high (R13). At the top the placement models trade one kind of net
for the other. With the release capacitance kept, the layers' own resistance
follows the straight nets (-2.5% signed on nets routed within 5% of their
half-perimeter, against +4.3%) but reads every detoured or cut-heavy net low
(-24.7% on nets routed 1.3 times their half-perimeter or more). With the
measured capacitance the straight nets read high again, and the clock tree
stage reads setup WNS at -0.037 to -0.054 ns against 0.148 ns routed, a gap
of 0.29 to 0.30 ns with the margin, which breaks the WNS bound. The neighbour share and the detour were measured on the longest nets,
and the short nets that set the top's WNS have fewer of both. Adding the
cuts back per mm brings the slice no further. At the top, with the
capacitance not lengthened (0.197 and 0.184 fF/um, set by hand), layers and
cuts give 9.8% and 62 nets with a WNS gap of 0.005 ns, the release figures
again: the release values are the cut density averaged over the nets, with
the capacitance fitted to it (R14).

Only the global routes see detours: at the top, nets routed 1.3 times their
half-perimeter or more read +1.7% (4 beyond) against -16.0% (24) with the
release values, and the slice gets its lowest mean error, 6.2%. At the top
the backbone spoils it. At ``10_pre_route`` the global routes of 106 of the
128 hops leave TopMetal2 (by the router's own report of nets given their
layers, up to 4,296 um off it), while the detailed router keeps them on it,
so the hops read +65% on average and 77 of them beyond 25%. With the hops taken on their layer the
top reads 8.5% and 29 nets. On the global routes the top's setup WNS reads
-0.358 to -0.462 ns against 0.148 ns routed, on allocator and intake paths,
as R16 recorded at ``10_grt``, so the route stage repairs the top against a
pessimistic estimate.

The nets that the global routes leave beyond 25% at the top, hops aside:

- 26 estimated high, most of 3 to 5 loads, 1,170 to 2,000 um. Three were taken
  onto TopMetal1 and TopMetal2 by the detailed router although their global
  routes stay on Metal2 to Metal5 (``net5852``: 1,262 um of 1,645 um on the
  top metals, +96%; ``net22063``; ``net5033``). Most of the others have 5 to
  23 cuts per mm, fewer than the strip's mean (``_28400_``, 5 per mm, +37%;
  ``net855``, 6 per mm, +51%).
- 2 estimated low, single-load repair inverters with 28 and 38 cuts per mm
  (``net3150``, -29%; ``net3101``, -27%).

In the slice the global routes leave 6, all straight: five nets of 125 to
380 um from single-strength gates (``sg13g2_or2_1``, ``sg13g2_nor2_1``,
``sg13g2_inv_1``), one of them low, and ``net2489`` (840 um from an
``sg13g2_buf_1``, +26%).

One layout with TopMetal2 open to global routing
------------------------------------------------

To see whether the hops' global routes can be kept on their layer, the
top's route stage was run once more from the release ``9_shift`` with the
TopMetal2 adjustment at 0 instead of 0.15, in a separate build folder and
with no other change. The global routes of 103 of the 128 hops still leave
TopMetal2. The layout itself came out better, which bears on the top's
global-route settings rather than on the estimate:

.. list-table::
   :header-rows: 1

   * - figure (top)
     - release
     - TopMetal2 adjustment 0
   * - global-route overflow entering detailed routing
     - 1,067
     - 252
   * - setup WNS on global routes / routed (ns)
     - -0.342 / 0.148
     - -0.103 / 0.177
   * - router violations
     - 0
     - 0
   * - net delay with the release values: mean, beyond 25%
     - 9.9%, 63
     - 10.2%, 58
   * - net delay on global routes (share 0.56): mean, beyond 25%
     - 16.0%, 105
     - 16.5%, 108
   * - the same, hops left out: mean, beyond 25% of 872 nets
     - 8.3%, 28
     - 8.6%, 30
   * - WNS gap (ns)
     - 0.016
     - 0.013

The ECO and sign-off were not run on that layout.

Outcome
-------

Not adopted, and no layout was built with any of the models, because none
is better at both levels. The placement models are worse than the release values at the top,
and two of them break the WNS bound there. The global routes are better in
the slice (6.2%, 6 nets) but worse at the top (16.0%, 105) for as long as
the hops' global routes leave their layer, which they do even with
TopMetal2 fully open. With the hops priced on TopMetal2 they would be
better at both levels (6 and 29 nets), so the estimate on global routes
needs the nets given their own layers priced on those layers before it is
worth laying out. None of the models reaches zero, because the cut density
that the router chooses, and its use of the top metals for nets whose global
routes stay below them, are not known before detailed routing.

The factor of 2.2 to 2.6 is the resistance of cuts, which grows with the
length of a run through occupied tracks. The release values stand.

Not checked: the models were not laid out, so their effect on repair at the
clock tree and route stages, and on the WNS figure of a layout built with
them, is unmeasured. The neighbour shares and cut densities come from the
same 1,000 nets that are judged. The row with the hops on TopMetal2 is a
combination of two tables and not a reading of one estimate.
