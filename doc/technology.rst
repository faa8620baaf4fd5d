Technology set-up
=================

The technology set-up is built by ``flow/tech/make_tech.tcl`` (``make tech``)
from the installed IHP SG13G2 kit into ``build/tech/``. It reads the standard
cell Liberty of the slow, typical and fast corners, the cell and technology
LEF, the stock platform's ``config.mk`` and its extraction rules. It never adds
or edits a cell: it only bars cells from the steps that must not use them, and
says which step may still place each barred class. Synthesis and every layout
script source ``build/tech/settings.tcl``, and the layout scripts time the
standard cells with the Liberty copies in ``build/tech/liberty/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``settings.tcl``
     - cell lists, the Liberty copies' checksums, the layer RC file's path
       and the margins by stage
   * - ``liberty/``
     - the kit's standard-cell Liberty of each corner less its pin
       capacitance ranges (Liberty for timing)
   * - ``layer_rc.tcl``
     - ``set_layer_rc`` and ``set_wire_rc`` for each corner
   * - ``dont_use.txt``, ``synthesis_dont_use.txt``
     - the barred cells, one a line
   * - ``hold_cells.txt``, ``clock_cells.txt``
     - the cells kept for hold repair and for the clock tree
   * - ``layer_rc.txt``
     - the per-layer values, each side's coupling and fringe with the next
       track taken and with none, and the estimate's values at the typical
       corner
   * - ``wire_fit/``
     - written by ``flow/tech/wire_fit.py`` from a routed level (below)

Cell lists
----------

Cells are classed by their Liberty function and attributes, so the lists
follow the kit if it changes. The script stops if a named cell is missing
from any corner or from the cell LEF, or if the kit's ``dont_use`` flag
differs between corners.

.. list-table::
   :header-rows: 1

   * - variable
     - cells
     - placed by
   * - ``tech_hold_cells``
     - ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``
     - hold repair only
   * - ``tech_clock_cells``
     - ``sg13g2_buf_16``, ``sg13g2_inv_16``
     - the clock tree only
   * - ``tech_clock_gate_cells``
     - ``sg13g2_slgcp_1``
     - the RTL's ``clock_gate`` wrapper only
   * - ``tech_scan_cells``
     - ``sg13g2_sdfrbp_1``, ``_2``, ``sg13g2_sdfrbpq_1``, ``_2``,
       ``sg13g2_sdfbbp_1``
     - the scan step, which swaps each flop for its twin
   * - ``tech_tie_cells``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - synthesis for constants, the scan step for unused resets
   * - ``tech_fill_cells``, ``tech_decap_cells``, ``tech_antenna_cells``
     - ``sg13g2_fill_*``, ``sg13g2_decap_*``, ``sg13g2_antennanp``
     - filling, decap insertion and antenna repair

``tech_dont_use`` bars these cells from synthesis and from every placement and
timing repair:

- the kit's own ``dont_use`` cells: fill, decap, the antenna diode,
  ``sg13g2_sighold``, both clock gates and ``sg13g2_sdfbbp_1``,
- ``sg13g2_dfrbp_2``, which the stock platform bars, and which we keep barred
  although we know of no fault in it,
- the three-state buffers and inverters (``sg13g2_ebufn_*``,
  ``sg13g2_einvn_*``), because no net of the design is three-state,
- the hold cells, so that no setup repair spends area on delay,
- the clock cells, so that the largest drivers stay on clock nets. On a data
  net they only move their large input load onto the driver in front.

``tech_synthesis_dont_use`` adds the scan flops, because synthesis maps to
plain flops and the scan step swaps them after the floorplan. A step that
places a barred class frees it with ``unset_dont_use`` and bars it again when
it ends: hold repair the hold cells, the clock tree the clock cells.
``sg13g2_lgcp_1`` has no test enable and is never used.

Liberty for timing
------------------

The kit's standard-cell Liberty gives every input pin a capacitance range
beside its nominal value, on average 12% above and 10% below it at the slow
corner (up to 65% above on a few pins). The timer loads a late edge with the
top of the range and an early edge with the bottom. Sign-off times with the
stock platform's copy of the same cells, an earlier release of the kit's
files whose ranges are the nominal value and whose delay, slew and check
tables differ from the kit's by less than 0.7% (3 ps at most on a setup or
hold check).

The set-up therefore writes each corner's file without its
``rise_capacitance_range`` and ``fall_capacitance_range`` lines (412 a
file). The layout stages, the partition's slow and fast views and the flat
timing check read these copies. Synthesis and the partition's typical view
still read the kit's files. On release 1.2's layout the ranges
alone cost link 6's liveness path 277 ps of setup and the top's worst hold
9 ps against sign-off (run R35). With the copies the flow's timer reads the
same slack as with sign-off's library (+0.2570 ns of setup and +0.2286 ns
of hold on the top at the slow corner with either).

Wire parasitics
---------------

Sign-off extracts with the kit's OpenRCX rules
(``IHP_rcx_patterns.rules``, the same file as the platform's
``rcx_patterns.rules``). It scales their capacitance by 1.12 at the slow
corner and by 0.88 at the fast one, the spread of the kit's minimum and
maximum rule sets, and keeps their resistance. Via resistance comes from the
technology LEF: 20 ohm a cut on ``Via1`` to ``Via4``, 4 ohm on ``TopVia1`` and
2.2 ohm on ``TopVia2``.

The routed stages extract the same way, with OpenROAD's extractor on the
stage's DEF in a session of their own, and scale the nominal SPEF's
capacitance unit for each corner. Their SPEF is then sign-off's apart from
its date line. The layout tool's own extractor, which the flow used until
run R35, read about 0.11 fF more at every pin: 2.4% more capacitance in the
slice, 10% on nets under 5 fF and under 0.5% on nets over 50 fF. That cost
the top's register paths of about 40 gates up to 55 ps and the slice 5 ps
of setup. The top's extraction takes about a minute.

We take the per-layer values from the same rules, so that the estimates before
routing aim at what sign-off extracts:

- resistance from the rules' ``RESOVER`` table, at the rules' minimum width,
- capacitance for a minimum-width wire over a full plane of the layer below,
  with nothing above, and with a wire on the next track on each side for half
  of its length. The rules give coupling and fringe for one side as functions
  of the distance to the neighbour, interpolated linearly.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - R (ohm/um)
     - C typical (fF/um)
     - C, stock platform (fF/um)
   * - Metal1
     - 0.16
     - 0.42
     - 0.688
     - 0.154
     - none
   * - Metal2
     - 0.20
     - 0.48
     - 0.440
     - 0.178
     - 0.169
   * - Metal3
     - 0.20
     - 0.42
     - 0.440
     - 0.181
     - 0.183
   * - Metal4
     - 0.20
     - 0.48
     - 0.440
     - 0.166
     - 0.166
   * - Metal5
     - 0.20
     - 0.42
     - 0.440
     - 0.179
     - 0.086
   * - TopMetal1
     - 1.64
     - 3.28
     - 0.011
     - 0.195
     - none
   * - TopMetal2
     - 2.00
     - 4.00
     - 0.0055
     - 0.146
     - none

The stock platform's values were fitted to extractions of other designs. Our
capacitance agrees with them within 6% on Metal2 to Metal4, which supports
the choice of neighbours. We do not take the platform's values, for three
reasons: its resistance is five to six times the rules' because the fit lumps
the vias into the wire, its Metal5 is that of a wire with no neighbour at all,
and it gives Metal1 almost no capacitance and the two top metals nothing,
while the top routes the backbone on TopMetal2.

``layer_rc.tcl`` applies the values to the corners named in
``tech_rc_corners``, else in the stock flow's ``CORNERS``, with capacitance
scaled as sign-off scales it. A session without named corners gets the slow
corner's values.

Wires before routing
--------------------

The estimate from placement (``set_wire_rc``) prices each net by the length
of its taut route. The routed wire is longer, changes layer through vias, and
has fewer neighbours than the per-layer values assume. With the mean of
Metal2 and Metal3 (0.44 ohm/um, 0.180 fF/um) the wire delay of the longest
nets came out about 45% below extraction, because the vias were missing,
while the driver saw 17% too much capacitance.

We fitted the per-um values on the routed slice (``10_route`` of the run
recorded as R05, against its ``9_cts`` placement). Each net was estimated
with 1 ohm/um and 1 fF/um, so the estimate's length could be read from its
SPEF, and compared with the nominal extraction by least squares through the
origin:

- capacitance against the total extracted capacitance of the net,
- resistance against the extracted resistance from the driver to the
  farthest load, over paths longer than 20 um.

Signal nets are the 1,200 longest that kept their driver and loads (96 to
1,640 um). Clock nets are the 301 leaves of the tree. The tree's trunks are
priced by their routing layers and take no part in this fit.

.. list-table::
   :header-rows: 1

   * - figure
     - signal
     - clock leaves
   * - Metal2, Metal3, Metal4, Metal5 share of routed length
     - 0.10, 0.23, 0.27, 0.39
     - 0.39, 0.47, 0.11, 0.02
   * - routed length per estimated um
     - 1.08
     - 1.10
   * - extracted C per estimated um (fit)
     - 0.154 fF
     - 0.150 fF
   * - extracted R to the farthest load per estimated um (fit)
     - 0.988 ohm
     - 1.28 ohm
   * - next track occupied, share of length
     - 0.29
     - 0.215
   * - vias on the path per um
     - 0.0256
     - 0.0397

The set-up script keeps the last four rows as measured constants and builds
the values from the kit. Resistance is the layer mix of the rules'
resistance, lengthened by the detour, plus the vias on the path at the
technology LEF's 20 ohm a cut. Capacitance is the layer mix of the rules'
coupling and fringe, with the next track occupied for the measured share of
the length, lengthened by the detour. That gives 0.987 ohm/um and
0.154 fF/um for signal nets, and 1.28 ohm/um and 0.150 fF/um for clock
nets, at the typical corner. A single path checks the model: ``net3788``
runs 777 um on Metal3 and 27 um on Metal4 with six vias, which gives 474 ohm
at 0.44 ohm/um and 20 ohm a cut, as extracted.

The spread around the fit is wide and sets a floor under the net-delay
figure. With the taut length known exactly, the extracted capacitance of the
1,200 longest nets still differs from the fit by 17% on average, and by more
than 25% on 312 of them. Long straight runs on Metal5 extract at about
0.10 fF/um, and nets that the router takes round congestion come out 1.7
times longer than estimated. Per-layer values fitted on the routed lengths
narrow this only to 16%.

Results on the slice, before and after, with the flow run again from the
same netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - mean of Metal2 and Metal3
     - fitted
   * - net delay, mean error (bound 10%)
     - 8.1%
     - 7.1%
   * - net delay, signed mean error
     - +4.7%
     - -0.5%
   * - net delay, nets beyond 25% (bound 0)
     - 47
     - 22
   * - post-CTS setup WNS
     - 0.773 ns
     - 0.733 ns
   * - routed setup WNS
     - 0.768 ns
     - 0.750 ns
   * - WNS gap with the 0.15 ns margin (bound 0.150 ns)
     - 0.145 ns
     - 0.167 ns
   * - setup WNS after placement
     - 0.618 ns
     - -0.096 ns

The net-delay figure is still missed on the second bound. The remaining nets
beyond 25% are mostly long nets on Metal5 (estimated high) and detoured nets
(estimated low), which a per-um value cannot follow. The post-CTS estimate
now lands within 17 ps of the routed WNS, so the WNS gap is the clock tree
stage's 0.15 ns margin itself, and that figure misses by 17 ps. The
placement stage ends 0.10 ns short on ``g_link[2].u_framer.symbol_data[*]``
after the last detailed placement. The clock tree stage repairs it, and the
routed slice meets setup with 0.750 ns.

Wires of the slice
~~~~~~~~~~~~~~~~~~

Since run R22 the slice plans with its own values in its ``setup.tcl``
(``level_wire``): the layers' own resistance, 0.472 ohm/um, which is
Metal2 to Metal5 at 0.44 ohm/um lengthened by the slice's detour, and the
capacitance of its layer mix at its neighbour share, 0.147 fF/um (R21's
layer model, one value for both directions). The cuts are left out. The
slice's nets beyond 25% were nearly all straight lone wires along the SRAM
halos and on Metal5, which have few cuts and read high with the fitted
values. With the layers' values they went from 11 and 17 to between 6 and
11 on the layouts of R22 to R24, at a mean error of 7.0% to 8.8%. With every
input buffered at its pin (R25) the count rose to 21 at 8.6% (R26), nearly
all of them nets that the router detours, read low.

Wires of the top
~~~~~~~~~~~~~~~~

The strip's long nets have more neighbours than the slice's, so the
slice's values read them low: 16% on average on the routed top of R14's
E12 layout, straight nets included. The top therefore sets its own signal
values in its ``setup.tcl`` (``level_wire``), and every stage of the top
plans with them. Until run R38 they were chosen on that layout from three
settings, R and C scaled in the ratio of R11's physical fit on the routed
top, as the one with the smallest signed error:

.. list-table::
   :header-rows: 1

   * - signal wire, per um
     - mean error
     - signed mean
     - nets beyond 25%
   * - 0.987 ohm, 0.154 fF (slice fit)
     - 17.8%
     - -16.1%
     - 205
   * - 1.10 ohm, 0.178 fF
     - 10.8%
     - -4.5%
     - 72
   * - 1.16 ohm, 0.190 fF (R14 to R35)
     - 10.2%
     - +1.5%
     - 64
   * - 1.228 ohm, 0.204 fF (R11 fit)
     - 12.5%
     - +8.5%
     - 92

Laid out with them from the floorplan, the top read 10.0% and 55 nets
beyond 25% (R14, E17). The nets left are the same two kinds as in the
slice, detoured nets estimated low and straight nets with few neighbours
estimated high, which no per-um value follows.

Since run R35 the flow times with the Liberty copies and extracts as
sign-off does, and the top's WNS gap was 0.399 ns (0.490 ns post-CTS
against 0.789 ns routed), where R26 read 0.058 ns. Timed on the same
netlist (``10_pre_route``), the estimate read the paths within 1.3 ns of
failing 0.154 ns worse than the routed, extracted layout on average. Those paths run through the
repair's straight chains of ``sg13g2_inv_8``, nets of 390 to 650 um on
Metal3 and Metal5 with 9 to 20 cuts per mm and few neighbours. They
extract at 0.125 to 0.156 fF/um and 0.62 to 0.76 ohm/um, where the strip's
1,000 longest nets, on which the values above were chosen, are crowded and
detoured. Before R35 the old extractor's 0.11 fF per pin slowed the routed
layout (up to 55 ps on the top's long paths), and the routed WNS was set
by where the repair on the global routes stopped (R26).

The top's values are therefore fitted on the nets that the WNS figure
reads (``flow/tech/wire_fit.py``, timing paths, below): every net of 100 um
or more on the worst path to an endpoint within 1.3 ns of failing on the
routed stage, priced by its extracted capacitance and its resistance from
the driver to the farthest load over its estimated length. On the
integration layout of R35's flow that gave 1.049 ohm/um and 0.1745 fF/um
over 418 nets, and the top now plans with 1.05 ohm/um and 0.175 fF/um.
Laid out with them from the floorplan (R38):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.16 ohm, 0.190 fF
     - 1.05 ohm, 0.175 fF
   * - paths within 1.3 ns, routed less estimate on ``10_pre_route``
     - +0.154 ns
     - +0.013 ns
   * - post-CTS WNS less the 0.10 ns margin
     - 0.390 ns
     - 0.330 ns
   * - routed WNS
     - 0.789 ns
     - 0.456 ns
   * - WNS gap (bound 0.150 ns)
     - 0.399 ns
     - 0.126 ns
   * - net delay, mean error (bound 10%)
     - 12.7%
     - 12.7%
   * - net delay, signed mean
     - -6.2%
     - -8.8%
   * - net delay, nets beyond 25% (bound 0)
     - 103
     - 68
   * - timing-path fit on the layout
     - 1.049 ohm, 0.1745 fF
     - 1.010 ohm, 0.1778 fF

The fit on the new layout returns the values in use within 4%, so the
estimate and the layout agree. The 1,000 longest nets read lower with the
smaller values, and the net-delay figure stays missed. Fewer of them lie
beyond 25%, because the new layout detours fewer of its nets into the
slices.

Cuts and neighbours
~~~~~~~~~~~~~~~~~~~

The per-um values are 2.2 to 2.6 times the resistance of Metal2 to Metal5,
and we measured what makes up the rest on the release layouts (run R21).
The slow corner accounts for none of it, because the extraction keeps the
rules' resistance at every corner. The kit's maximum rule set would add 17%
(0.520 against 0.444 ohm/um), and is not used.

``flow/tech/wire_fit.py LEVEL`` reads the routed DEF and nominal SPEF of a
level, the nets that its flow-figure check compared, and the length that the
placement estimate gives each of them on ``10_pre_route``
(``flow/tech/wire_lengths.tcl``, run in the layout tool that
``LAYOUT_ROUTER`` names). Nets that the estimate prices far shorter than
their half-perimeter run on layers of their own (the backbone hops) and are
left out. It fits the extracted resistance on wire and cuts, the cuts on pins and
on horizontal and vertical wire, and the capacitance per routed um of each
layer, from which the share of length with the next track taken follows
through the two side values of ``layer_rc.txt``. It writes its report and a
settings file for each model that R21 tried into ``build/tech/wire_fit/``.
Since run R38 a second session also reads the routed stage's worst path to
every endpoint within 1.3 ns of failing, and the script fits one value per
um to the nets of 100 um or more on those paths (``LEVEL_paths.tcl``).
Nets of the top metals are left out of that fit.

.. list-table::
   :header-rows: 1

   * - figure (R21)
     - link_slice
     - piautos_roc
   * - extracted resistance
     - 0.440 ohm/um, 20.0 ohm a cut
     - 0.412 ohm/um, 20.6 ohm a cut
   * - cuts per pin, per mm horizontal, per mm vertical
     - 2.7, 14.6, 8.5
     - none, 24.6, 28.4
   * - routed length over the estimate's
     - 1.073
     - 1.150
   * - next track taken, share of length
     - 0.25
     - 0.56

The extracted resistance is the layers' own plus the LEF's 20 ohm a cut. The
cuts grow with length because the router changes layer along a run wherever
the next track is taken, so the per-um values are no fitting error. What no
per-um value follows is the spread of that density between nets of the same
length, from 5 to 38 cuts per mm at the top.

The estimators can carry the cuts only in part. Placement and the clock tree
stage have no routes, and the placement estimate takes values per um, per
direction if needed, plus one cut at each pin at the mean resistance of the
cut layers between the signal layers. The route stage prices its global
routes by layer and each layer change by its cut. R21 found the global
routes the closest estimate of the slice's longest nets (6.2%, 6 nets beyond
25%), but not of the top's while the backbone hops' global routes leave
TopMetal2, and kept the per-um values at both levels.

The timing-path fit and the longest nets disagree at both levels, as the
table shows for the integration layouts of R38.

.. list-table::
   :header-rows: 1

   * - fit (R38)
     - link_slice
     - piautos_roc
   * - 1,000 longest nets, layers and cuts
     - 0.792 and 0.596 ohm/um, 0.146 to 0.149 fF/um
     - 0.948 and 0.989 ohm/um, 0.206 to 0.220 fF/um
   * - timing paths, nets of 100 um or more
     - 1.011 ohm/um, 0.125 fF/um (97 nets)
     - 1.010 ohm/um, 0.178 fF/um (586 nets)
   * - in use
     - 0.472 ohm/um, 0.147 fF/um
     - 1.05 ohm/um, 0.175 fF/um

The slice's timing paths hold only 25 mm of such nets, and its WNS figure
holds with its own values (0.052 ns), so they were not changed.

Repeaters on long wires
~~~~~~~~~~~~~~~~~~~~~~~

The top's own logic has nets of 1,000 to 2,000 um across the strip. We
derived the spacing at which a repeated wire is fastest at the slow corner
from the layers and the cells alone. ``scripts/repeater_spacing.py`` takes
the slow Liberty tables of a buffer, drives a wire of length L into the next
copy of the same buffer, and iterates the input slew to its steady value.
The wire is priced at the horizontal layers' own values at the slow corner
(0.44 ohm/um, 0.203 fF/um: the typical Metal3 capacitance times 1.12, the
resistance unscaled, as the extraction does), with the distributed delay
0.38 rcL² plus 0.69 rL times the next input's capacitance.

.. list-table::
   :header-rows: 1

   * - buffer
     - best spacing
     - delay per mm
     - slew at the next input
     - within 5% of the best
   * - ``sg13g2_buf_4``
     - 2,250 um
     - 0.49 ns
     - 0.89 ns
     - 1,290 to 3,880 um
   * - ``sg13g2_buf_8``
     - 1,710 um
     - 0.32 ns
     - 0.42 ns
     - 1,010 to 2,780 um
   * - ``sg13g2_buf_16``
     - 1,340 um
     - 0.26 ns
     - 0.24 ns
     - 890 to 2,220 um

The curve is flat around its best, and the strip's longest nets lie on the
flat part: a wire's own term, 0.38 rcL², is 122 ps at 1,900 um against 200 to
400 ps for the driver that charges it. Repeaters therefore gain the strip
little delay. Bounding the top's nets at 1,000 um, about the shortest spacing
within 5% for ``sg13g2_buf_8``, added 2,807 buffers at placement and 1,404
more on the global routes, and the net-delay figure went from 9.9% with 63
nets beyond 25% to 12.6% with 108 (run R22, A). The nets that the estimate
misses differ in cuts and neighbours, not in length, so a bound on length
does not reach them. The flow sets no repeater spacing.

Margins by stage
----------------

Uncertainty (0.2 ns setup, 0.05 ns hold) and the 5% derates are in the
constraints and apply at every stage. The margins below come on top, as the
setup and hold margins of timing repair at each stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - hold into the SRAMs
   * - after placement (``place``)
     - 0.35 ns
     - 0
     - 0
   * - after the clock tree (``cts``)
     - 0.10 ns
     - 0.05 ns
     - 0.10 ns
   * - after global routing (``grt``)
     - 0.10 ns
     - 0.05 ns
     - 0.10 ns
   * - after detailed routing (``route``)
     - 0.03 ns
     - 0.03 ns
     - 0.10 ns

They are derived as follows:

- Placement: 5% of the 7.142 ns period. Clocks are still ideal and wires are
  estimated from placement, so the tree's skew and the router's detours are
  not yet seen. Hold is not repaired before the tree.
- Clock tree: the specification allows 150 ps between post-CTS and routed,
  extracted WNS, and no endpoint that met post-CTS timing with its margin may
  fail after route. With the fitted wire values the slice's post-CTS estimate
  lands within 20 ps of its routed WNS, so a margin of 0.15 ns would itself
  be most of the allowance; 0.10 ns keeps the margin for routing and leaves
  the figure inside the bound (0.094 ns in R09, 0.132 ns in R13). The top
  lost 0.341 ns (R08) and 0.388 ns (R09) of setup WNS from the tree to the
  routed layout while it planned with the slice's wire values, and kept a
  margin of 0.35 ns for it. With its own wire values (above) the loss is
  0.014 to 0.020 ns (R14), so the top keeps the technology set-up's 0.10 ns,
  which also covers the 0.05 ns by which two layouts of one netlist differ
  (R11). On the layouts of R22 to R25 the loss ran from -0.045 to
  +0.285 ns, because the routed WNS is set by where the repair on the
  global routes stops. With the repair price of R25 the released top's
  clock tree stage reads 0.280 ns against 0.238 ns routed (R26), so the
  0.10 ns margin gives a gap of 0.058 ns, but no one margin holds every
  layout of R22 to R25 within the bound. With the flow of R35 and the
  top's values fitted on its timing paths (R38) the clock tree stage reads
  0.430 ns against 0.456 ns routed, a gap of 0.126 ns with the 0.10 ns
  margin. With its own wire values (Wires of the slice) the slice's clock
  tree stage reads 0.01 to 0.09 ns below its routed WNS (R22, R24, R26), so the 0.10 ns
  margin would only widen the gap, and the slice keeps 0.05 ns for the
  difference between layouts (``level_margin``, R22). Hold gets 0.05 ns for
  routing's added coupling at the fast corner.
- Global routing: the layers are known but not the neighbours, so two thirds
  of the tree's margin remain.
- Detailed routing: the flow extracts as sign-off does and times with the
  same cell views (Liberty for timing). On release 1.2's layout every
  register and slice-pin endpoint within 1 ns of failing read within 4 ps
  of sign-off (11 ps on one), and the slice's worst setup and hold and the
  top's worst hold lie within 2 ps of sign-off's (run R35). 0.03 ns covers
  what remains between two timing sessions, and the few picoseconds by
  which hold inside the slice reads worse in flat timing of the top. Output
  ports read up to 0.18 ns worse than sign-off, because the flow's timer
  captures them at the reference register's early clock arrival, so their
  repair keeps more than the margin.
- Hold into the IHP SRAMs is known to need a repair margin of about 0.1 ns,
  so the SRAM inputs keep 0.10 ns from the tree on.

Until run R35 the flow read the cells' loads at the top of the kit's
capacitance ranges and extracted 0.11 fF more at every pin. Its last
stage read the top's setup WNS 0.08 to 0.24 ns below sign-off's on the
release layouts (R24, R26, R29), single endpoints up to 0.37 ns, the
slice's 0.06 ns below, and hold 9 ps (top) and 29 ps (slice) below, so
sign-off found slack behind every margin above. The margins
after placement, the clock tree and global routing compare the flow's own
stages with its routed stage. The Liberty copies lighten the loads at every
stage, and the extraction changes only the routed one, by up to 55 ps at
the top and 5 ps in the slice, in the direction that widens the WNS
figure's gap (0.058 ns at the top in R26).

The integration layouts measured the margins again (R38). The slice's clock
tree stage reads 0.651 ns against 0.653 ns routed, a gap of 0.052 ns with
its 0.05 ns margin. The top's gap was 0.399 ns with its old wire values and
0.126 ns with the values fitted on its timing paths (Wires of the top). Its
clock tree stage then reads 26 ps below the routed WNS, so the gap is
nearly the 0.10 ns margin itself. On that layout a margin of 0.05 ns, as in
the slice, would read 0.076 ns. We keep 0.10 ns at the top until layouts of
the new flow show how far they spread. With the old flow the top's gap ran
from 0.016 to 0.185 ns between layouts (R16 to R25).

The route margins now mean what they say: a
layout that the flow closes to 0.03 ns is expected to sign off with about
0.03 ns, where R29 signed off with 0.150 ns more setup than the flow read.

OpenROAD's hold repair takes one margin for all endpoints. The slice, which
holds the SRAMs, therefore repairs hold with ``tech_margin(STAGE,sram_hold)``
from the tree on, and the top with ``tech_margin(STAGE,hold)``.
