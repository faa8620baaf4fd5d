R21 wire estimate from the layers' own values
=============================================

Release 1.0 misses the second bound of the net-delay figure at both levels
(R16: slice 7.1% mean error with 11 nets beyond 25%, top 9.9% with 63). Its
per-um resistance (0.987 ohm/um in the slice, 1.16 ohm/um at the top) is 2.2
to 2.6 times that of Metal2 to Metal5 (0.44 ohm/um). This run asks how much
of that the slow corner explains, what the rest is, and whether an estimate
built from the layers' own R and C, with the vias charged where they arise,
follows the longest nets better.

Every model was judged offline on the release layouts of both levels (the
build of R17, whose figures equal R16's): the net estimates on
``10_pre_route``, the endpoints on ``9_cts``, both against the routed
extraction of ``10_route``, with ``scripts/correlation.tcl`` and a settings
file that sets the model's values after the technology set-up is read. The
check itself reproduced R16 to the net before any model was tried. Each
session ran on 2 threads.

Slow corner
-----------

The slow corner accounts for none of the factor. The flow extracts with the
kit's OpenRCX rules (0.44 ohm/um on Metal2 to Metal5) and scales only the
capacitance to the corners (1.12 slow, 0.88 fast), so the extraction that
the figure compares with has the same resistance at every corner. Even the
kit's maximum rule set would give 0.520 against 0.444 ohm/um nominal, a
factor of 1.17.

What the rest is
----------------

We read every wire and cut of the 1,000 compared nets from the routed DEF and
their resistance from the routed SPEF. The extracted resistance is exactly
the layers' own plus the cuts: a least-squares fit gives 0.439 ohm/um and
20.0 ohm a cut in the slice, 0.464 ohm/um and 18.8 ohm a cut at the top,
against 0.44 ohm/um and the technology LEF's 20 ohm. The rest of the factor
is therefore cuts, but they do grow with length. The router changes layer
along a run (Metal3 to Metal5 through Metal4 and back) wherever the next
track is taken:

.. list-table::
   :header-rows: 1

   * - cuts on the compared nets
     - link_slice
     - piautos_roc (backbone hops left out)
   * - per net
     - 17.2
     - 40.8
   * - fit, per pin
     - 2.7
     - none
   * - fit, per mm of horizontal wire
     - 14.6
     - 25.2
   * - fit, per mm of vertical wire
     - 8.5
     - 29.3
   * - rms error of that fit / of a fit per pin only
     - 4.1 / 5.9
     - 9.1 / 19.0

At the top, a fit per pin explains the cuts no better than their mean. The
density itself spreads widely between nets of the same length: ``_28400_``
(``sg13g2_inv_8``, 1,913 um, estimated +98.5% in R16) has 10 cuts on
1,923 um of wire, 5 per mm, while ``net3150`` (1,861 um, one load) has 78,
38 per mm. Straight nets on free tracks have few cuts and few neighbours,
so they extract low, and nets taken through full tracks have many. No value
per um, nor one per pin, follows that.

The capacitance per routed um also differs by level. Fitted per layer on the
same nets, the slice reads 0.150, 0.158, 0.124 and 0.135 fF/um on Metal2 to
Metal5 (nominal), which the rules give for a neighbour on the next track over
29% of the length (R06). The top reads 0.115, 0.202, 0.169 and 0.195 fF/um,
about 60% on Metal3 to Metal5. The strip's long nets run among more wires.

What each stage can express
---------------------------

- Placement and the clock tree stage have no routes. The router's placement
  estimate takes ``set_wire_rc`` per um, separately for horizontal and
  vertical wire (``-h_resistance``, ``-v_resistance`` and the like), and
  charges one cut at each pin at the mean resistance of the cut layers inside
  the signal layers (``Via2`` to ``Via4`` here, 20 ohm). A net given its
  layers (``set_net_routing``, the backbone hops) takes that layer's
  resistance but ``set_wire_rc`` capacitance. Clock trunks take their
  layers' values. A cut per bend or per layer change cannot be expressed.
- The route stage has global routes, and ``estimate_parasitics
  -global_routing`` prices each piece by its layer (``set_layer_rc``) and
  each layer change by its cut layer (``set_layer_rc -via``), including the
  stack from each pin. ``10_pre_route`` keeps these routes, so the net-delay
  estimate can be read on them.
- The routed stages are extracted.

Models
------

Values at the typical corner. Capacitance is scaled by 1.12 at the slow
corner and by 0.88 at the fast one in every model, and resistance is kept,
as the extraction does.

- Release: the per-um values in use (slice 0.987 ohm/um and 0.154 fF/um, top
  1.16 and 0.190).
- P: the layers' own resistance lengthened by the detour (routed length over
  the estimate's Steiner length: 1.082 in the slice, 1.15 at the top) and,
  per direction, the layer mix's capacitance at the level's neighbour share
  (0.29, 0.60), lengthened alike. Cuts only as the router's one per pin.
  Slice 0.476 ohm/um, 0.156 fF/um horizontal and 0.152 vertical. Top 0.506
  ohm/um, 0.227 and 0.211.
- P, top's capacitance kept: 0.475 ohm/um with 0.190 fF/um.
- P with cuts per mm: P plus the fitted cuts per mm of each direction at
  20 ohm. Slice 0.768 ohm/um horizontal, 0.646 vertical. Top 1.010 and
  1.093 ohm/um with 0.197 and 0.184 fF/um.
- G: the net estimates on the global routes, each layer at its own
  resistance and at the capacitance of the level's neighbour share, 20 ohm a
  cut. The clock tree stage keeps a placement model (P with cuts per mm).
- G at the technology set-up's layer values, a neighbour over half the
  length, as the route stage prices today.

Results
-------

The layout is the release one in every row: route-stage global-route
overflow 25 and 21 tracks in the slice, 1,246 and 1,067 at the top (first
route and entering detailed routing), routed length over half-perimeter 1.24
in the slice and 1.11 at the top over the compared nets (1.16 and 1.00 over
the longest 100). Routed setup WNS is 0.743 ns in the slice and 0.148 ns at
the top. No model made an endpoint fail only after routing.

.. csv-table:: link_slice
   :header: model, mean error, signed mean, "beyond 25% (high, low)", "WNS placed / clock tree / global route (ns)", WNS gap (ns)

   release, 7.1%, -0.8%, "11 (10, 1)", 1.044 / 0.711 / 0.667, 0.132
   P, 7.0%, -1.6%, "7 (6, 1)", 1.044 / 0.714 / 0.667, 0.129
   P with cuts per mm, 7.0%, -1.2%, "9 (8, 1)", 1.044 / 0.713 / 0.667, 0.130
   "G, share 0.29", 6.3%, +1.5%, "9 (8, 1)", 1.044 / 0.732 / 0.706, 0.111
   "G, share 0.20", 6.7%, -3.3%, "2 (1, 1)", 1.044 / 0.737 / 0.722, 0.106
   "G, set-up's values", 12.9%, +12.5%, "135 (135, 0)", 1.044 / 0.711 / 0.667, 0.132

.. csv-table:: piautos_roc
   :header: model, mean error, signed mean, "beyond 25% (high, low)", "WNS placed / clock tree / global route (ns)", WNS gap (ns)

   release, 9.9%, -2.0%, "63 (37, 26)", 0.361 / 0.264 / -0.358, 0.016
   P, 11.1%, +2.9%, "117 (92, 25)", 0.166 / -0.148 / -0.358, 0.396
   "P, top's capacitance kept", 14.5%, -10.7%, "132 (14, 118)", 0.378 / 0.317 / -0.358, 0.069
   P with cuts per mm, 9.8%, -1.6%, "62 (37, 25)", 0.350 / 0.243 / -0.358, 0.005
   "G, share 0.60", 16.6%, +11.3%, "114 (113, 1)", 0.350 / 0.231 / -0.595, 0.017
   "G, set-up's values (share 0.50)", 16.2%, +3.6%, "99 (89, 10)", 0.350 / 0.243 / -0.358, 0.005
   "G, share 0.60, hops priced on TopMetal2", 8.7%, +2.9%, "37 (36, 1)", as G, as G
   "G, share 0.50, hops priced on TopMetal2", 9.4%, -3.4%, "28 (18, 10)", as G, as G

The global-route column is read on ``10_pre_route`` with the model's layer
values. The two rows with the hops priced on TopMetal2 take the 128 backbone
hops from the placement model, which keeps to their layer, and every other
net from G. No session can do that today.

Reading the results
-------------------

With the top's capacitance kept, P follows the straight nets (-2.5% signed
on nets routed within 5% of their half-perimeter, against +4.3% with the
release values) but reads every net that the router detours or fills with
cuts low (-24.7% on nets routed 1.3 times their half-perimeter or more).
With the measured capacitance it reads the straight nets high instead, and
the clock tree stage 0.41 ns more pessimistic than the routed top, which
breaks the WNS bound. Adding the cuts back per mm gives the release's
figures again at both levels (9 and 62 nets), which shows that the release
values are the cut density averaged over the nets, not an error of the fit.

G is the only model that sees detours: at the top (share 0.50), nets routed
1.3 times their half-perimeter or more read -2.6% (3 beyond) against -16.0%
(24) with the release values. In the slice it gives the lowest mean error, 6.3%. At
the top it fails on the backbone. At ``10_pre_route`` the global routes of
106 of the 128 hops leave TopMetal2 (``report_net_routing``: up to 4,296 um
off their layer), while the detailed router keeps them on it. The hops then
read +60% to +70%. Priced on their layer, G reads 8.7% and 37 nets at the
top (share 0.60) or 9.4% and 28 (0.50). On the global routes the top's
setup WNS reads -0.358 to -0.595 ns against 0.148 ns routed, on paths
through the allocator and intake logic, as R16 recorded at ``10_grt``, so
the route stage repairs the top against a pessimistic estimate.

The nets that G leaves beyond 25% at the top, hops aside, are of two kinds:

- estimated high: nets that the detailed router took onto TopMetal1 and
  TopMetal2 although their global routes stay on Metal2 to Metal5
  (``net5852``: 1,262 um of its 1,645 um on the top metals, +87%;
  ``net22063``), and straight nets with few cuts (``_28400_``, 5 cuts per mm,
  +32%; ``net855``, 6 per mm, +45%).
- estimated low: single-load nets of ``sg13g2_inv_8`` repair inverters, 1,650
  to 2,080 um, with 20 to 38 cuts per mm (``net3150``, ``net3140``,
  ``net3122``), -25% to -33%.

In the slice G leaves 9. Six are nets of 125 to 380 um driven by
single-strength gates (``sg13g2_or2_1``, ``sg13g2_nand3_1``,
``sg13g2_nor2_1``, ``sg13g2_inv_1``), five estimated +27% to +39% and one
-26%. The others are ``net2489`` (840 um from an ``sg13g2_buf_1``, +31%),
``net1315`` (+26%) and one detour, ``net3727`` (432 um routed 1,332 um,
+27%).

Outcome
-------

Not adopted, and no layout was made, because no model is better at both
levels. P and P with cuts per mm are no better than the release values at
the top, and G is better in the slice but worse at the top for as long as
the hops' global routes leave their layer. The factor of 2.2 to 2.6 is
real resistance of cuts that grows with length, set by how full the tracks
are, and its spread between nets of the same length is what the second bound
trips on. Of the models here, only G with the hops on their layer would lower
the count at both levels (9 and 28 to 37 nets), and none reaches zero.

Not checked: the models were not laid out, so their effect on repair at the
clock tree and route stages, and on the WNS figure of a layout built with
them, is unmeasured. The neighbour shares come from the same 1,000 nets
that are judged. The share of 0.20 in the slice was picked by the count of
nets beyond 25% and is not a measured value.
