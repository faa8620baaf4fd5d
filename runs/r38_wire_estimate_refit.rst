R38 wire estimate refit after the extraction change
===================================================

Run R35 moved the flow to the Liberty copies without capacitance ranges
and to OpenROAD's extractor, so the routed stages read what sign-off reads.
The wire estimates before routing were still those fitted against the old
extraction (R14, R21, R22). On the integration layout of release 2.0 (R32,
R33 and R35 applied) the top's WNS figure broke its bound:

.. code-block:: text

    piautos_roc  net delay 12.7%, 103 nets beyond 25%; post-CTS WNS 0.490 ns, margin 0.100, routed 0.789 ns, WNS gap 0.399 ns MISSED
    link_slice   net delay  8.1%,  13 nets beyond 25%; post-CTS WNS 0.651 ns, margin 0.050, routed 0.653 ns, WNS gap 0.052 ns

Cause
-----

The clock tree stage's worst paths, into ``g_intake[*].u_intake.last_id_q``,
gained 0.35 to 0.46 ns after routing. Part of that is the repair on the
global routes, so we timed the netlist that enters detailed routing
(``10_pre_route``) with the placement estimate and compared it with the
routed, extracted stage endpoint by endpoint. On the 864 endpoints within
1.3 ns of failing the routed slack was 0.154 ns better on average, and
0.37 ns on ``g_intake[1].u_intake.last_id_q[9]``. Net by net on that
path, the difference sits in a chain of ``sg13g2_inv_8`` repeaters::

    net        est. length  routed  cuts  extracted C  estimated C  extracted R  estimated R
    net13129   650 um       653 um     7  81.4 fF      123.5 fF     409 ohm      754 ohm
    net13131   650 um       684 um     8  94.0 fF      123.6 fF     462 ohm      755 ohm
    net13130   436 um       439 um     4  56.8 fF       82.8 fF     273 ohm      506 ohm
    net14577   430 um       427 um     4  58.6 fF       81.6 fF     268 ohm      498 ohm

These nets run straight on Metal3 and Metal5 with few cuts and neighbours.
The top's values (1.16 ohm/um, 0.190 fF/um) were chosen in R14 on the
1,000 longest nets, which are crowded and detoured (21% longer than
estimated, 32 cuts per mm), and price the repeater chains 30 to 50% high
in capacitance and 60 to 90% high in resistance.

Fix
---

``flow/tech/wire_fit.py`` now also fits the nets that the WNS figure reads.
A second session (``flow/tech/wire_lengths.tcl``) lists the nets on the
routed stage's worst path to every endpoint within 1.3 ns of failing, and
the script prices those of 100 um or more by their extracted capacitance
and driver-to-farthest-load resistance over their estimated length. On the
integration layout that gave 1.049 ohm/um and 0.1745 fF/um over 418 nets
(159 mm), and the top's ``level_wire`` is now 1.05 ohm/um and 0.175 fF/um.
The slice's fit was not adopted, because its WNS figure holds (Technology
set-up, Cuts and neighbours). Stage margins are unchanged.

Before the layout was made, the values were read offline on the old
layout, each through the flow-figure check with the estimate replaced, beside
the two other fits of the same data:

.. csv-table::
   :header: "signal wire, per um", "routed less ``10_pre_route`` estimate, 864 endpoints (ns)", "net delay, mean and beyond 25%"

   "1.16 ohm, 0.190 fF (R14)", +0.154, "12.7%, 103"
   "1.17 ohm, 0.223 fF (1,000 longest nets, layers and cuts)", +0.399, "13.3%, 137"
   "1.05 ohm, 0.175 fF (timing paths, adopted)", +0.038, "16.6%, 204"
   "0.88 ohm, 0.161 fF (timing paths, median net)", -0.071, "22.3%, 414"

The top was then laid out again from its floorplan with
``make LAYOUT_THREADS=4 eco-piautos_roc`` on the unchanged slice, and the
check ran at both levels. A second run, with only a comment of the top's
``setup.tcl`` changed, wrote the same ``7_place``, ``10_route`` and
``11_eco`` DEF files byte for byte.

Results
-------

Top, setup WNS at the slow corner, hold at the fast corner, from the
stage summaries:

.. csv-table::
   :header: stage, "setup WNS before (ns)", "setup WNS after (ns)", "hold WNS before (ns)", "hold WNS after (ns)", "cell area before (um2)", "cell area after (um2)"

   ``7_place``, +0.718, +0.575, +0.047, +0.047, "893,657", "882,905"
   ``9_cts``, +0.490, +0.430, +0.050, +0.051, "915,091", "912,275"
   ``10_grt``, -0.163, -0.109, +0.062, +0.060, "960,730", "969,575"
   ``10_route``, +0.789, +0.456, +0.049, +0.041, "960,779", "969,684"
   ``11_eco``, +0.414, +0.030, +0.065, +0.060, "966,716", "974,155"

The routed top has 0 router and 0 antenna violations. The slice was not
laid out again. Its stages read +0.934, +0.651, +0.625, +0.653 and
+0.682 ns of setup.

.. csv-table::
   :header: figure, "top, before", "top, after", slice, bound

   "net delay, mean error", 12.7%, 12.7%, 8.1%, 10%
   "net delay, signed mean", -6.2%, -8.8%, -4.0%,
   "net delay, nets beyond 25%", 103, 68, 13, 0
   post-CTS WNS less margin (ns), 0.390, 0.330, 0.601,
   routed WNS (ns), 0.789, 0.456, 0.653,
   WNS gap (ns), 0.399, 0.126, 0.052, 0.150
   endpoints failing only after routing, 0, 0, 0, 0
   "routed less ``10_pre_route`` estimate, paths within 1.3 ns (ns)", +0.154, +0.013, ,
   "timing-path fit on the layout (ohm/um, fF/um)", "1.049, 0.1745", "1.010, 0.1778", "1.011, 0.1248",

The WNS figure now holds at both levels. The fit on the new layout returns
the values in use within 4%. The net-delay figure stays missed at the top.
Its 1,000 longest nets read 2.6 points lower on the signed mean, but fewer
lie beyond 25% (68 against 103), mostly nets into a slice (30 against 50),
which the new layout routes 1.23 times their half-perimeter against 1.30.

Not done
--------

- The top's final stage reads only +0.030 ns of setup, against +0.414 ns
  before. At both the worst paths are ``scan_in[N]`` into the slices in
  the functional mode. The shift mode's ECO round repairs a hold miss on
  them with delay cells (-0.054 ns at the fast corner on the new layout),
  and the functional round then started at -0.049 ns and closed to the
  route margin. The twelve scan inputs read +0.70 to +1.40 ns routed,
  against +1.01 to +1.40 ns before, and +0.03 to +0.60 ns after the ECO,
  against +0.41 to +0.98 ns. Sign-off was not run on the layout.
- The top keeps its 0.10 ns clock tree margin. Its post-CTS WNS lies 26 ps
  below the routed WNS, so a margin of 0.05 ns would read 0.076 ns on this
  layout. One layout of the new flow does not show how far such layouts
  spread.
- The global-route stage still reads the top 0.57 ns below the routed
  layout, and 57,000 um2 of cells are added between the clock tree stage
  and it (the shift mode's hold repair included). Its per-layer values were not
  refitted, because a change to the technology set-up rebuilds both levels
  from synthesis.
- The slice was not laid out again, and its timing-path fit (1.011 ohm/um,
  0.125 fF/um) was not tried.
