R36 metal fill and density
==========================

Up to release 1.2 neither level carried metal fill, and the kit's density
rules were not run (``note: density was not checked`` in every sign-off
since R12). This run adds a fill stage after the ECO at both levels, checks
the kit's density deck on the filled GDS, and times the filled layouts.
It worked on R26's final layouts of both levels (the slice's ``11_eco`` and
GDS, the top's ``11_eco`` and GDS), on 2 threads.

The unfilled layouts
--------------------

The kit's density deck (``density.drc``, global rules over the level's
outline, window rules over 800 um windows at a 400 um step) on R26's GDS::

    link_slice:  AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c, M5Fil.h (3 windows)
    piautos_roc: AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, M2Fil.h to M5Fil.h (27, 22, 25, 30 windows)

Every metal but the top's TopMetal2 lay under the kit's global minimum
(35% on Metal1 to Metal5, 25% on the top metals), and so did Activ (35%).
The figures are in the table below.

Fill
----

The fill is placed on the streamed GDS (``flow/common/metal_fill.py``),
because the kit's spacing from fill to metal counts the cells' own metal
and the SRAM's, which the routed database does not hold. Sizes and
spacings come from the kit's rule values. The stage ``12_fill``
(``flow/common/fill.tcl``) then adds the metal fill to the routed database,
so that the DEF that sign-off reads carries it and sign-off's check of the
GDS against the database holds. The slice fills Metal1 to Metal5,
TopMetal1 and Activ, the top the same layers off the slices, and merges
the slices' filled GDS.

Three points came out of the first fills:

- At the spacing of the kit's own fill generator (1.2 um between 5 x 2 um
  shapes) the slice's Metal2 and Metal3 stayed at 28.7% and 33.4%. Fill is
  now spaced by the kit's smallest fill spacing (``MFil.b``, 0.6 um), with
  1 um squares in the gaps: Metal3 reaches 36.1%, and Metal2 31.0%.
- The kit's DRC on the first filled slice found 10,624 fill shapes off the
  5 nm grid (the second pass was shifted by half an odd pitch) and 585
  ``M3Fil.c`` markers, where fill stood at the edge of an SRAM whose own
  Metal3 reaches its outline. The shift is now rounded to the grid, and a
  macro's outline is widened by the fill's spacing to metal.
- The extractor of sign-off (OpenROAD's) reads no fill. On the slice, a
  DEF with 112,416 fill shapes gave a SPEF equal to R29's, and the slack
  check on the filled DEFs read R26's figures exactly. The flow's own
  extraction reads fill as floating metal, and the fill stage also
  extracts it drawn as ground wires, a bound on floating fill.

Figures
-------

Density by the kit's deck, global over each level's outline, in percent
(bounds: Activ 35 to 55, Metal1 to Metal5 35 to 60, top metals 25 to 70):

.. csv-table::
   :header: layer, "slice, R26", "slice, R36", "top, R26", "top, R36"

   Activ, 34.86, 36.95, 33.10, 35.55
   Metal1, 30.84, 38.09, 27.88, 35.03
   Metal2, 23.63, 30.99, 17.09, 29.17
   Metal3, 27.07, 36.07, 23.23, 32.46
   Metal4, 25.89, 38.86, 20.35, 33.50
   Metal5, 13.92, 47.01, 16.83, 40.48
   TopMetal1, 13.10, 38.25, 13.90, 35.88
   TopMetal2, 0.00, 0.00, 44.44, 44.44
   "window markers (800 um)", 3, 0, 104, 2

The deck's verdict on the filled GDS::

    link_slice:  M2.j, TM2.c
    piautos_roc: M2.j, M3.j, M4.j, M2Fil.h (2 windows, 24.7% and 24.5%)

Timing in ``func`` with the flow's extraction (``12_fill`` stage), setup at
the slow corner and hold at both, in ns:

.. csv-table::
   :header: level, fill, setup slow, hold fast, hold slow, "wire capacitance"

   slice, none, +0.730, +0.119, +0.339, 118.8 pF
   slice, floating, +0.700, +0.125, +0.340, +4.9%
   slice, grounded, +0.679, +0.123, +0.343, +8.8%
   top, none, +0.225, +0.053, +0.213, 1,220.8 pF
   top, floating, +0.157, +0.052, +0.211, +1.3%
   top, grounded, +0.101, +0.051, +0.208, +2.3%

Sign-off's slack check on the filled DEFs (112,416 and 339,261 fill shapes)::

    PASS  slack  42 of 42 items passed   setup_slack_ns=0.76463 hold_slack_ns=0.13338   (slice, R29: 0.764635, 0.133378)
    PASS  slack  48 of 48 items passed   setup_slack_ns=0.30139 hold_slack_ns=0.063237  (top, R26: +0.301, +0.063)

Run times on 2 threads, on a machine shared with other runs:

.. csv-table::
   :header: step, slice, top

   fill script, "30 s, 0.27 GB", "5.7 min, 1.7 GB"
   ``12_fill`` stage (three extractions), "10 s", "55 s, 1.7 GB"
   density deck, "3.4 to 5.5 min on 1 thread, 0.7 GB", "26.6 min on 1 thread (unfilled), 12.5 min on 4, 1.8 GB"
   kit's DRC without extra rules and density (4 parts), "10.6 min, 1.4 GB, clean", not run

The filled slice passes the kit's main deck with no marker. Sign-off's
drc check on it (``--only drc``, with this run's configuration) found
the GDS equal to the database with its fill, ran 862 rules of the main and
extra decks with no marker, and failed only on density::

    FAIL  drc          3 of 5 items passed, 542 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (488.40, 423.36) in link_slice
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (488.40, 423.36) in link_slice

What failed or was not checked
------------------------------

- The kit's global density minimum stays missed after fill: Metal2 in the
  slice, Metal2, Metal3 and Metal4 and two Metal2 windows at the top. With
  density checked in sign-off's configuration these fail the drc check at
  both levels. The slice's TopMetal2 (0%) cannot pass alone, since the top
  draws that layer over it.
- Sign-off's extraction reads no fill, so its slack is that of the unfilled
  layout. The flow's figures above are the only timing with fill, in
  ``func`` alone, and the top reads the slices through views of the
  unfilled slice.
- The two slack checks ran on the second fill of this run (0.6 um apart,
  before the grid and outline fixes), which sign-off's extraction ignores
  as it ignores the last.
- The top's filled GDS went through no DRC deck, and neither level through
  LVS or sign-off's routing trace with fill.
- The hand-off still takes the unfilled GDS and SPEF.

In release 2.0
--------------

Release 2.0 takes the fill stage as it is, with two changes. The flow now
extracts with OpenROAD's extractor (R35), which, like sign-off's, reads no
fill, so the fill stage's own reading equals the unfilled one and only the
reading with the fill drawn as ground shows its cost: on R37's layouts the
slice reads +0.747 ns of setup with it and +0.744 ns without, and the top
+0.013 ns against +0.030 ns. The density rules run from configurations of
their own (``signoff/LEVEL.density.toml``, ``make signoff-density``): with
them in the whole run, the slice's verdict stayed open on Metal2 and
TopMetal2, and the top's LVS and levels checks then refused the slice as
not signed off. The hand-off ships the filled GDS. Both levels' filled
GDS pass the kit's main deck in the whole sign-off (R37).
