Flow library
============

The flow that lays out Piautos-ROC is kept as a library for later SG13G2
blocks. A block takes the technology set-up (``flow/tech``), the stage
scripts (``flow/common``, ``flow/scan``), the make includes
(``tools/tools.mk``, ``tools/layout.mk``, ``tools/checks.mk`` and
``mk/checks.mk``) and the ECO stage as they are, and writes only its own
files. Each level of a block is named in ``LEVELS`` in the Makefile and has
a design file, constraints and a folder ``flow/LEVEL``. The make includes
derive every rule of a level from these, so ``make final-LEVEL`` takes a
level from its RTL to its routed GDS, and ``make top-final`` does so for
every level that no other level places.

Each stage is a session of its own. It reads the database of the stage
before, saves its own (``build/flow/LEVEL/STAGE.odb`` and ``.def``) and is
run again only when the content of one of its inputs changes. The stages
and their scripts are:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - from
   * - synthesis
     - ``tools/synth.tcl``
     - library
   * - ``1_floorplan``
     - ``flow/LEVEL/floorplan.tcl``
     - block
   * - ``2_scan``
     - ``flow/scan/insert_scan.tcl``
     - library
   * - ``3_pdn``, ``4_pins``
     - ``flow/LEVEL/pdn.tcl``, ``pins.tcl``
     - block
   * - ``5_global``, ``6_scan``, ``7_place``
     - ``flow/LEVEL/place.tcl``, which sources ``flow/scan/stitch_chains.tcl``,
       ``flow/common/spares.tcl`` (spare-cell groups, with the level's reach,
       area and clock domains) and then, where the level plans its reset
       tree, ``flow/common/reset_tree.tcl``
     - block
   * - ``8_global_route`` (trial, for CI)
     - ``flow/common/global_route.tcl``
     - library
   * - ``9_cts``
     - ``flow/LEVEL/cts.tcl``
     - block
   * - stages behind the tree (``LEVEL_AFTER_CTS``)
     - named by the level
     - block
   * - ``10_route``
     - ``flow/LEVEL/route.tcl``
     - block
   * - ``11_eco``, after any earlier rounds
     - ``flow/common/eco.tcl``, with ``flow/LEVEL/eco.tcl``
     - library
   * - views of a partition
     - ``flow/common/abstract.tcl``, ``typical_view.tcl``
     - library
   * - GDS
     - ``flow/LEVEL/gds.py``
     - block
   * - filled GDS, ``12_fill``
     - ``flow/common/metal_fill.py``, ``flow/common/fill.tcl``
     - library

What a block provides
---------------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``designs/LEVEL.json``
     - the sign-off command's design file, with clocks, ``reset`` and
       ``more_resets``, and ``partitions``: the hardened blocks that the
       level places
   * - ``constraints/LEVEL.MODE.sdc``
     - constraints by mode (``func``, ``shift``), which test
       ``::clock_tree_built`` so that port delays count from the tree once
       it is built
   * - ``flow/LEVEL/setup.tcl``
     - sets ``level``, sources ``flow/common/session.tcl``, and gives the
       outline, the routing and pin layers (``signal_layers``, and
       ``supply_layer`` in a partition), the scan chains by clock
       (``scan_clocks``, ``scan_blocks``, ``synchronizer_first_stages``),
       the placement density and any ``level_margin`` or ``level_wire``
   * - ``floorplan.tcl``, ``pdn.tcl``, ``pins.tcl``
     - die, rows, macros and keep-outs, the power grid, the pins by edge
   * - ``place.tcl``, ``cts.tcl``, ``route.tcl``
     - placement with the chains, clock tree and repair behind it, global
       and detailed routing with antennas and fill
   * - ``eco.tcl``
     - the ECO's settings: ``eco_hold_margin(MODE)`` for each round, a
       number or the name of a stage margin, and ``eco_margin_report``
   * - ``gds.py``
     - streams the routed DEF with the kit's cells, and merges each
       partition from the LEF and GDS that make passes after the DEF
   * - Makefile
     - ``LEVELS``, the settings by level that differ from the defaults
       (``LEVEL_AFTER_CTS``, ``LEVEL_ECO_ROUNDS``, ``LEVEL_CHECK_STAGES``,
       ``LEVEL_PICTURE_RESOLUTION``, ``LEVEL_RESET_SIM_TB``), the bad case of
       the reset run (``RESET_SIM_BAD_*``) and the block's own rules
   * - ``signoff/LEVEL.toml``, ``scripts/check_floorplan.tcl``
     - the sign-off configuration, and the check of the block's floorplan
       and scan targets

For Piautos-ROC the Makefile gives the top a stage ``9_shift``
(``flow/piautos_roc/shift_hold.tcl``) and two ECO rounds, ``shift`` and
``func``. The slice takes the defaults: no stage behind the tree and one
``func`` round.

What a block reuses
-------------------

The technology set-up is built by script from the installed kit and only
bars cells. Its lists, values and margins are derived in the Technology
set-up note, and a block takes them unchanged:

- Cell lists (Technology set-up, Cell lists). The delay cells are barred
  everywhere but in hold repair, and the largest buffer and inverter
  everywhere but in the clock tree. A step frees its class with
  ``with_cells`` for that one command and bars it again afterwards, even
  when the command fails.
- Per-layer R and C from the kit's extraction rules, with the slow and fast
  corners' spread (Wire parasitics), and the wire values of the estimate
  from placement (Wires before routing).
- Setup and hold margins for each stage (Margins by stage). A level may
  replace one with a figure measured on its own layouts
  (``level_margin`` in its ``setup.tcl``). The session stops if the name
  matches no margin of the set-up.
- The signal wire values of the estimate, which a level whose wires are
  more crowded than the slice's may replace with values fitted on its own
  routed layout (``level_wire``, resistance in kilohm and capacitance in pF
  per um), as our top does (Technology set-up, Wires of the top).

The session (``flow/common/session.tcl``) reads the libraries of both
corners, opens and saves stages, extracts with the corners' spread, and
holds the reports and checks that every stage ends with. The scan scripts
swap each flop for its scan twin before the grid is built and stitch the
chains by location after the first global placement.

The ECO stage repairs on the routed, extracted database in one round for
each mode of ``LEVEL_ECO_ROUNDS``, each in a session of its own, so that no
constraint of another mode stays behind. A round reads the SPEF of the
stage before it, repairs the transition and load limits with 5% in hand,
then setup (under ``func`` only) and hold, legalizes
only new and resized cells, routes the touched nets again, and extracts and
reports. The last round writes ``11_eco``.

Metal fill
----------

The fill comes last, on the streamed GDS, because the kit's spacing rules
for fill count every shape of the real layout, cell interiors and the SRAM
included, which the database does not hold. ``metal_fill.py`` fills
Metal1 to Metal5 and TopMetal1 (``FILL_METALS``, or ``LEVEL_FILL_METALS``)
and Activ, and writes the filled GDS (``LEVEL_filled.gds``) and the metal
fill as boxes. Every size and spacing is read from the kit's rule values
(the ``drc_rules`` of its technology file, which its decks read too):

- metal fill is the kit's 5 x 2 um shape (``MFil_size``), long side along
  the layer's routing direction, at least ``MFil.c`` (0.42 um) from any
  metal and ``MFil.b`` (0.6 um) from other fill, with squares of the
  smallest fill width (1 um, ``M1Fil.a1`` of the kit's full deck) in the
  gaps,
- TopMetal1 fill is 5 x 10 um, 3 um from TopMetal1 and from other fill,
- Activ fill is 3.4 um square, 1.6 um apart, and stays out of every cell
  and macro outline widened by 1.1 um and 1 um from every well edge,
- every spacing is kept with one 5 nm grid step to spare, and no fill goes
  over a macro, or within the metal spacing of its outline, on a layer that
  its LEF obstructs. A partition's filled GDS is merged into the level
  above it, whose own fill stays off the partition on those layers,
- with ``--fill-gaps METAL`` (a level's ``LEVEL_FILL_OPTIONS``), every pass
  on that metal takes every free polygon, less the fill spacing round the
  shapes already placed, and the squares also take the half-pitch grid. The
  top sets it for Metal2, whose narrow channels between the strip's routes
  the passes otherwise leave empty; the slice keeps the plain passes.

The ``12_fill`` stage times the routed layout without fill, adds the metal
boxes to the database as fill, so that the DEF that sign-off reads carries
them, and times it again. The flow's extraction, like sign-off's, reads no
fill (runs R35, R36), so a third timing draws the fill as ground wires in a
DEF of its own, a case that floating fill cannot make worse. The kit's
density rules are read by sign-off from the density configurations of each
level (``make signoff-density``).
``make fill-LEVEL`` runs both, and ``final-LEVEL`` depends on them.

Partitions
----------

A level declares its partitions in its design file (``piautos_roc`` lists
``link_slice``). From that list:

- synthesis and the equivalence check keep each partition a black box,
  compared at its pins,
- each partition gets placed views (``abstract/``) and routed views
  (``views/``), written one corner a session by ``flow/common/abstract.tcl``,
  and a typical view for the level's sign-off,
- every stage of the level depends on those views, and the session reads the
  routed ones, whose clock latency the level's tree balances against,
- the level's ``gds.py`` merges each partition's routed GDS,
- the scan-shift and flat timing checks link the partition's routed
  netlist.

Traps on this kit
-----------------

Each of these was met on SG13G2 with OpenROAD's commands. The flow avoids
them as follows:

.. list-table::
   :header-rows: 1

   * - trap
     - what the flow does
   * - The kit's fanout limit of 8 holds on clock nets too.
     - ``cts.tcl`` clusters at most 8 sinks a leaf buffer.
   * - The tree builder trades skew for slack, pulling port registers away
       from the mean arrival that port budgets count from.
     - ``cts.tcl`` bounds the skew (``-max_skew``) and builds with
       ``-apply_ndr none``, without which repair after the tree can stop.
   * - Port budgets change once the tree is built.
     - ``cts.tcl`` sets ``clock_tree_built`` and reads the constraints
       again before repair.
   * - The stock tracks miss the cell grid.
     - ``make_routing_tracks`` in the session lays them on the cell grid
       (Layout flow, Routing).
   * - Metal2 crowded by pin access slows detailed routing.
     - Global routing reserves most of Metal2 and half of Metal3 for pin
       access (Layout flow, Routing).
   * - Decap cells break the kit's rule M1.b.
     - Fill is placed with ``tech_fill_cells`` only.
   * - The stock grid does not reach an SRAM, whose supply pins stand on
       Metal4.
     - The slice's ``pdn.tcl`` crosses them with Metal5 straps in a macro
       grid.
   * - The view of a hardened block carries no antenna values, so nets
       across its edge pass ``check_antennas`` and fail the deck.
     - The top's ``route.tcl`` puts a diode beside every partition input
       and every gate that a partition drives.
   * - With both corners loaded, a timing view takes the slow
       clock-to-output at the fast corner, and a port's driving cell is
       counted into every arc.
     - ``abstract.tcl`` writes one corner a session, from constraints
       without ``set_driving_cell``.
   * - Scan replacement crashes once the grid is built, and a chain that
       ends on a synchronizer's first stage fails the crossing check.
     - The swap runs at ``2_scan``, before the grid, and
       ``stitch_chains.tcl`` keeps such a flop inside the chain.
   * - Every flop of the kit has a reset pin.
     - The scan swap ties the reset of a flop without one to a shared tie
       cell.
   * - Hold into the SRAMs needs a larger repair margin than the registers.
     - A level with SRAMs repairs hold with ``tech_margin(STAGE,sram_hold)``
       (Technology set-up, Margins by stage).
   * - TopMetal2 lines wider than 5 um need 5 um beside a long parallel run
       (TM2.bR), in straps too.
     - The top's grid spaces its straps for it and the backbone's tracks
       keep clear of them; ``make checks-LEVEL`` measures it on the GDS.

Limits of the library
---------------------

- The kit's SRAM (``RM_IHPSG13_2P_256x32_c2_bm_bist``) is named in the
  session, synthesis, equivalence, the reset run and the LEF list of the make
  include. A block with other macros extends those lists.
- The top's own scripts, the scan-shift check and flat timing assume one
  partition master, placed as often as the top needs.
- Global routing and the ECO call ``route_backbone_on_top_metal`` where a
  level defines it, and global routing reports the strip's track use where
  a level sets ``slice_master``. Both are our top's.
- Where OpenROAD has no command of its own for what a script needs, the
  script calls a procedure of ``tools/layout_stage.tcl`` that holds the
  router's own command or option: ``keep_nets_on_layer``,
  ``route_globally`` (every whole global route, on the routing tracks) and
  ``repair_design_case_ports``. Another router needs its own versions of
  these three.
- The top keeps each margin's strip that shares a global-route gcell with a
  slice free of cells, with the gcell size in its set-up (7.2 um here); a
  block with other pitches sets its own.
- ``route.tcl`` differs between our levels in antennas and in where the fill
  cells go, so it stays with each block.
- The fill script names no macro, but it keeps fill off a macro only on the
  layers that its LEF obstructs (``FILL_MACRO_LEFS`` and the partitions'
  views).
- The metal-only ECO of release 1.2 (``flow/piautos_roc_lock_filter``) is
  the library's metal-only stage. It was written for its change: the mapping
  of registers and OR cones onto spare groups, the clock and reset taps and
  the net lists are the lock filter's, and its make rules are ``tools/eco.mk``
  at release 1.2's commit, which ``make release-1.2`` runs. Its scratch
  routing with every other wire held, the branches to nets that only gain
  pins and the splice into the DEF are general, and the next metal-only fix
  can take them over. On a release 2.0 base a fix needs no clock or reset
  taps, because the spare flops are already on the trees.
