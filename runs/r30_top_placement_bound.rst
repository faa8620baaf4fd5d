R30 the top's placement improvement with a bound
=================================================

The top's place stage ended at -0.514 ns of setup on R26's layout, against
the project's own target of -0.36 ns, although its repair had reached
+0.642 ns (R27). R27 put the loss on ``improve_placement`` and tried it
before the repair instead, which met the target but lost 0.2 ns of flat
setup after routing. This run looks at what the step does to the cells.

Cause
-----

We ran the place stage of R26 again in a scratch folder on 4 threads, with
the slack printed after each step and the DEF written before and after the
improvement. It rebuilt R26's figures exactly::

    PROBE after repair: 0.642
    PROBE after legalization: 0.295
    PROBE after improvement: -0.514

The improvement anneals for wire length and has no bound on how far a cell
moves. Comparing the two DEFs, it moved 1,028 cells by more than 100 um and
some by up to 683 um, nearly all repair buffers and inverters
(``rebuffer3907``, ``load_slew14188``). A buffer between two two-pin nets
costs the same wire length anywhere on the line between its neighbours, so
the annealer's moves carry it along its chain freely and undo the spacing
that repair chose. On the worst path of R26 the step left two rebuilt gates
with a single load each 350 um from that load, with their weak outputs
driving the wire::

     1    0.08    0.81    0.69    1.21 ^ remap19420/Y (sg13g2_nor3_2)
     1    0.08    0.75    0.66    2.30 v remap19714/Y (sg13g2_nand2b_1)

Before the step, ``remap19420`` stood 4 um from its load
(``rebuffer15334``), with ``sg13g2_inv_8`` and ``sg13g2_buf_8`` cells driving
the long wires to its inputs. The step moved the gate and its load apart so
that the total wire shrank, and the wire moved onto the ``sg13g2_nor3_2``.
The fences played no part: neither cell is in one.

Fix
---

``improve_placement`` takes ``-max_displacement`` in rows. The place stage
now gives it 5 rows (18.9 um) each way (``improve_displacement_rows`` in
the top's ``setup.tcl``). On the weakest repaired gates, about 2 ps per um
of wire at the slow corner, a move of that length costs about 40 ps, within
the clock tree stage's margin. With the bound the step still shortens the
wire by 2.9% (3.3% unbounded), no cell moves more than 37.6 um, and the two
gates stay beside their loads (26 um and 35 um). The slack now rises during
the step::

    PROBE after legalization: 0.295
    PROBE after improvement: 0.414

Results
-------

The whole top was laid out again from its floorplan on 4 threads, with the
routed slice of R26. Flow timer, setup at the slow corner and hold at the
fast one, in ns:

.. list-table::
   :header-rows: 1

   * - stage
     - R26
     - R30
   * - ``7_place`` setup
     - -0.514
     - +0.414
   * - ``8_global_route`` setup, overflow (tracks)
     - -0.932, 1,094
     - -0.415, 351
   * - ``9_cts`` setup / hold
     - +0.280 / +0.050
     - +0.238 / +0.050
   * - ``10_grt`` setup / hold
     - -0.260 / +0.055
     - +0.088 / +0.052
   * - ``10_route`` setup / hold
     - +0.238 / +0.053
     - +0.318 / +0.053
   * - ``11_shift`` setup / hold
     - +1.743 / +0.053
     - +1.900 / +0.054
   * - ``11_eco`` setup / hold
     - +0.225 / +0.053
     - +0.229 / +0.054
   * - flat timing, func setup / hold
     - +0.238 / +0.054
     - +0.231 / +0.054
   * - router and antenna violations after each routing
     - 0, 0
     - 0, 0
   * - WNS gap (bound 0.150), endpoints failing only after route
     - 0.058, 0
     - 0.181, 0
   * - net delay: mean error, nets beyond 25%
     - 10.2%, 49
     - 10.4%, 63
   * - cell area at ``11_eco`` (um2)
     - 973,632
     - 986,357

R26's ``8_global_route`` figures come from the same script run on its
``7_place`` in a scratch folder, since the release build did not keep that
stage. The repair on the global routes now meets its margin, and the routed
top reads 0.08 ns more than R26 before the ECO and the same after it. Flat
setup is 7 ps lower, which is within the spread between layouts that R22 to
R25 showed.

Two figures got worse. The routed WNS now lies 0.181 ns above the clock
tree stage's WNS less its margin (0.238 - 0.100 ns), so the WNS gap misses
its bound of 0.150 ns, although no endpoint fails after route. The gap
follows where the repair on the global routes stops (Technology set-up,
Margins by stage), and here it stopped above its margin. The repair on the
global routes also added 13,000 um2 more cells than in R26, and the
overflow entering detailed routing rose from 512 to 1,114 tracks (R31).

Not checked
-----------

Sign-off was not run on this layout. The layout was built from release
1.1's netlist, without the lock filter of release 2.0, on one seed and one
thread count, so the spread between layouts is not measured.
