Project checks
==============

Sign-off judges most of Piautos-ROC, but a few properties of the slice and
the top are checked by short scripts of our own. Each prints one line that
starts with ``PASS`` or ``FAIL`` and the figure behind it, and exits non-zero
on a failure or on anything it cannot run (a missing file, a line it does not
understand, a time-out). Each also has a bad case in ``tests/cases/`` that it
must reject. The make targets are in ``mk/checks.mk``. The reset run and
the scan shift's simulator options, which name the simulator, and the mutant
proofs, which need the equivalence checker, are in ``tools/checks.mk``. All
output goes to ``build/checks/``, and each target uses at most 3 threads.

Scan shift
----------

``scripts/scan_shift.tcl`` shifts a pattern through every chain of a final
netlist and checks that each bit arrives at the chain's ``scan_out`` after
exactly the chain length listed in ``scan_chains.txt``. The testbench
(``scripts/scan_shift_tb.sv``) holds ``scan_en``, ``test_mode`` and both
resets high and runs every clock on the same 25 MHz edges. Each chain gets 256
bits drawn from a hash of the cycle number, so a chain one flop too long or
too short shows about half its bits wrong.

The simulator runs the netlist in four states from an all-X start, with the
kit's cell models (timing paths and checks off) and the SRAM's functional
model. Only the bits that arrive after the chain's length are compared, and a
bit counts as wrong when it differs from the pattern or is unknown. A chain
that a clock gate, a reset or the scan enable leaves at X therefore fails in
the same way as a cut one.

The simulator command and the cell models reach the script through
``SCAN_SHIFT_OPTIONS`` in ``tools/checks.mk``. Without them the script builds
the same testbench in Verilator, two-state with registers starting at random
values. Verilator does not run the kit's cell models, so on that route the
cells are rebuilt from the Liberty functions (Yosys ``read_liberty``), and the
clock gate ``sg13g2_slgcp_1``, which has no function there, is modelled in
``scripts/scan_clock_gate.v``. Both routes gave the same result on the final
netlists of R12, with 3 threads:

.. list-table::
   :header-rows: 1

   * - route
     - slice
     - top
     - bad case
   * - four-state, kit models, X start
     - PASS, 0.3 s
     - PASS, 1.7 s
     - chain 1 only, 0.05 s
   * - Verilator, Liberty cells, random start
     - PASS, 15 s
     - PASS, 88 s
     - chain 1 only, 5 s

The times are wall-clock times of the make targets. Nearly all of Verilator's
time goes to building the model (87 s at the top).

At the top, a chain through a slice is listed as ``block u_sliceN
scan_in[i]``, and its length is taken from the slice's own chain list, so
the top's netlist is simulated with the slice's final netlist linked in.

Reset
-----

``scripts/reset_sim_tb.sv`` runs the RTL in the four-state simulator from an
all-X start. Both resets are asserted together and each is released after its
minimum length (8 core cycles for ``core_rst_n``, 4 APB cycles for
``apb_rst_n``). Data inputs stay X and the valid and select inputs stay low.
From three APB cycles after the later release, the testbench samples the
control outputs at every falling core edge for 200 core cycles and fails on
any X:

.. list-table::
   :header-rows: 1

   * - level
     - outputs checked
   * - ``piautos_roc``
     - ``region_ready``, ``link_symbol``, ``apb_pready``, ``apb_pslverr``,
       ``apb_prdata``, and each slice's ``queue_words``, ``link_locked`` and
       ``link_event_*``
   * - ``link_slice``
     - ``link_symbol``, ``queue_words``, ``link_locked``, ``link_event_*``

The slice's outputs are checked inside the top too, because they feed the
allocator and counters. The kit's cell models stand in for the clock gates and
the reset bypass mux, and the SRAM's model for the queues.

TopMetal2 spacing
-----------------

``scripts/tm2_spacing.py`` checks the kit's recommended rule TM2.bR in a GDS:
where a TopMetal2 shape (134/0) is wider than 5 um and runs beside another
TopMetal2 shape for more than 50 um, they must be at least 5 um apart. Straps
and rings are drawn shapes like any other and are included. The wide parts
are found by shrinking the merged layer by 2.5 um and growing it back, and
the spacing is measured by projection between the wide parts and the whole
layer. Shielding is off, since every wide part lies on its own shape, so two
wide lines that are too close give two edge pairs.

The slice uses no TopMetal2, so its result is empty by design. The check
matters at the top, where the straps and the backbone share the layer.

Flow figures
------------

``scripts/correlation.tcl`` gives the two flow figures of the specification
from the stage databases, in three sessions of the layout tool. The first
opens the netlist that enters detailed routing (``10_pre_route``, which the
route stage writes just before the router starts), estimates its wires from
the placement and writes a table of the longest nets. The second opens the
clock tree stage (``9_cts``), estimates its wires the same way and writes its
WNS, its setup margin and every endpoint's slack. The third opens the routed
stage (``10_route``) with its per-corner SPEF and compares.

* Net delay. We take the 5,000 longest signal nets by half-perimeter, clock
  nets left out, and compare the longest 1,000 that routing left unchanged
  (same driver and loads, none resized) and that are timed in both. On the
  clock tree stage's netlist this was not possible at the top: its repair
  and antenna cells changed 4,543 of the 5,000 longest nets before routing
  (R08). On the netlist entering routing, 19 change at the top and none in
  the slice (R26).
  A net's delay is the driver's slowest arc into the net plus its slowest
  wire to a load, at the slow corner, which is the part of a path that the
  net's parasitics move. The error is (estimate - extracted) / extracted. The
  mean of its magnitude must be at most 10%, and no net may be beyond 25%.
  The check lists the 20 worst nets beyond 25%.
* WNS. The post-CTS setup WNS at the slow corner, less the stage margin
  ``tech_margin(cts,setup)`` (0.10 ns at the top, and 0.05 ns in the slice,
  whose setup sets its own), must be within 150 ps of the routed, extracted
  WNS. No endpoint whose
  post-CTS slack covers the margin may fail after route.

The port delays count from the mean clock arrival at the moment the
constraints are read, so the estimating sessions read them again once the
wires are estimated, as the clock tree stage does. Without that, the post-CTS
WNS read 33 ps low.

The comparing session also writes every compared net and endpoint to
``compared_nets.tsv`` and ``compared_endpoints.tsv`` beside the estimate
tables. ``scripts/correlation_table.tcl`` makes the distribution tables of
the correlation record from them.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the top's final netlist twice for each mode
(``func``, ``shift``) and corner, each time in a session of its own with only
that corner loaded, as sign-off does. The first reading links the slices as
their routed Liberty views, reads the top's SPEF and then the constraints, and
writes the constraints back out with the reference register of every port
delay resolved. The second links the four slices as their routed netlists,
reads the slice's SPEF once per copy with ``read_spef -path u_sliceN``, and
reads the constraints written by the first. Both readings then count the
port budgets from the same register among the top's own, which is where
sign-off and the chip count them. Counted over the slices' registers as well,
the mean arrival moves with the top's clock tree balance, which run R18 found
58 ps late at the slow corner.

The flat reading fails on any negative setup or hold slack, on any net left
without parasitics (STA-3366), and where a slice pin within 0.3 ns of the
worst pin slack reads more than 20 ps better through the views than flat.
Every slice input but the clock and ``test_mode`` is buffered at its pin, so
the slice's wire lies inside the view's arcs, and the 20 ps cover what still
differs: clock reconvergence inside a slice, which flat timing removes and a
view cannot, and the interpolation of the view's delay and check tables
(Integration notes, Views against flat timing). The pin slacks of
both readings are kept in ``build/checks/flat_timing/MODE_CORNER_boundary.txt``.
The flat reading also prints the mean ``core_clk`` arrival at each slice's
registers against the top's own, which no view shows.

Mutant proofs
-------------

``tools/mutant_proof.tcl`` applies a patch to a copy of ``rtl/`` and
compares the mutant with the RTL at the ports of a level, of the top with
some modules left as boxes, or of a harness in ``tests/cases/mutants/``. It
prints ``PASS`` only on the checker's ``EQUIVALENT (exit 0)``, and ``FAIL``
with the checker's verdict otherwise. The units, options and results of the
surviving mutants are in Verification, section Mutants.

Mutant miters
-------------

Two surviving mutants cannot be shown by any stimulus that keeps the
specification, and the equivalence checker found no proof for them at the
ports. Each is proved with the formal tools instead, in a harness of
``tests/cases/mutants/`` whose ``.sby`` script holds the engine, depth and
assumptions (Verification, section Mutants). ``make mutant-miters`` renames
the modules that a mutant's patch changes, sets them beside the originals,
and passes only on a finished proof. A failed or undecided induction and the
30-minute time-out fail.

Slice input rule
----------------

``tb/slice_input_check.sv`` binds the rule that the top's allocator keeps on
every slice's inputs (Interface, section Slice input rule) to each
``link_slice`` and reports a break with ``$error``. ``make
check-slice-input`` runs the testbench's 12 runs with it bound in, and ``make
bench`` runs it first. The sign-off command builds the testbench without the
bind, which it does not accept.

Clock-path slew
---------------

Every constraint file limits the clock paths to 0.23 ns
(``set_max_transition -clock_path``, Constraints, section Transition
limits). ``scripts/clock_slew.tcl`` reads a level's final netlist
(``11_eco.v``) with its extracted parasitics, one mode and one corner a
session, and follows each clock from its source through every cell whose
output carries it (buffers, inverters, clock gates, muxes). It reads the
slew at every pin on those nets: the tree cells' inputs and outputs and the
clock pins of registers, clock gates and SRAMs. Each is held to the limit
that the constraints set for its clock, as the timer holds it once the file
is read with ``::clock_tree_built`` at 1, as sign-off reads it.

The top is read with the four slices linked as their final netlists, each
with its own parasitics (``read_spef -path``), so that the slices' trees are
read behind the top's tree and clock pad, as the chip drives them. The slice
is also read alone, behind the driving cell of its constraints, which is
what its own sign-off reads. Every mode (``func``, ``shift``) and corner
(slow, fast and typical) is read. The flow closes only slow and fast, so the
typical reading takes the kit's typical Liberty and the nominal extraction
(``11_eco.spef``), as sign-off does.

The check fails where a pin is over the limit, where a clock has no
clock-path limit, where a clock pin has no slew, and where no register
clock pin is read. Its line gives the pins read, the worst pin against its
limit and the worst register clock pin, and
``build/checks/clock_slew_LEVEL/MODE_CORNER.txt`` lists every pin. The
typical reading of the worst register clock pin came within 3 ps of
sign-off's clock slew figure on release 1.1's layout (67 against 64 ps at
the top, 62 against 60 ps in the slice).

Spare cells
-----------

``scripts/check_spares.tcl`` reads a level's final database and the record
that its place stage wrote (``build/flow/LEVEL/spares.txt``: the reach, the
area and each group with its place), and checks the spare cells that the
Layout flow note describes:

- every recorded group is there with its 12 cells and their masters, and no
  other cell is named as a spare;
- every input of a spare but a flop's clock and reset is on a net that a
  tie cell of its own group alone drives, which reaches no port, no cell
  outside the group and at most 8 inputs, and no spare output other than a
  tie cell's drives a net;
- no spare has a scan input and none is listed in the level's
  ``scan_chains.txt``;
- gates and tie cells carry dont_touch and flops do not;
- every spare is fixed on a row at its recorded place, off every blockage;
- every other cell whose centre lies in the recorded area is within the
  reach (Manhattan) of both ends of some group.

Its first lines count the spares by master, in cells and area, against the
other cells of the level (``make spare-count`` prints these lines alone for
both levels).

Given a list of the spares that a metal-only fix has put to work
(``SPARES_USED``), the check exempts each listed spare from the rules on
ties, open outputs and dont_touch, and instead every input must have one
driver and some output must drive a load. Release 1.2's top used it, and
its bad case (a working gate left off the list, a listed gate's output cut)
failed there (R29). Releases 2.0 and 2.1 have no spare in use, so that
bad case is not run on them. The buffers that the top's clock tree stage
puts in front of some spare flops are named ``clock_delay_<group>`` and
are not spares, so the check does not count them into the groups.

Spare clocks
------------

``scripts/spare_clocks.tcl`` reads a level's final database with its
extracted wires in each mode. For every spare flop it compares the clock
arrival and clock-pin slew at the slow and fast corners with those of the
registers within 50 um (or the 8 nearest), clock gates left out. It fails
a spare flop with no clock at its clock pin, a reset that is tied or open,
an arrival more than 150 ps (the trees' skew bound) from its neighbours'
mean, or a clock-pin slew over 150 ps. The bad case puts one flop's clock
and another's reset back on the tie net of its group
(``tests/cases/spare_clocks/untied_flops.tcl``).

Slice clocks
------------

``make slice-clocks-piautos_roc`` reports, for the clock tree stage and the
final database, in each mode and at each corner, the mean ``core_clk``
arrival at each slice's registers (the pin arrival plus the midpoint of the
view's latency) against the top's own registers' mean, and the worst setup
and hold slacks into and out of each slice. It is a report, not a check;
flat timing gives the same balance from the slices' own netlists.

Strict antenna reading
----------------------

The kit's antenna deck counts a net as protected by a diode once any
diffusion joins it, on whatever layer. At the top, a gate that a slice
output reaches over TopMetal2 is charged by the top's lower metals with no
driver joined until TopMetal2 is made, and the deck passes it; sign-off
does not see it either. ``scripts/antenna_strict.py`` writes a copy of the
deck at run time into ``build/checks/antenna_strict_LEVEL/``, in which no
net counts as protected and a layer counts in a net's ratio only while no
diffusion has joined the net up to that layer, and runs it in KLayout on the
level's filled GDS. The cumulative metal rule is held at 220 in this
reading, against the kit's 200. The check fails on any marker, and when the
deck no longer holds the text that the copy replaces.

Running
-------

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
     - bad case
   * - scan shift
     - ``check-scan-shift-link_slice``
     - ``check-scan-shift-piautos_roc``
     - ``check-scan-shift-bad``
   * - reset
     - ``check-reset-sim-link_slice``
     - ``check-reset-sim-piautos_roc``
     - ``check-reset-sim-bad``
   * - TopMetal2 spacing
     - ``check-tm2-spacing-link_slice``
     - ``check-tm2-spacing-piautos_roc``
     - ``check-tm2-spacing-bad``
   * - flow figures
     - ``check-correlation-link_slice``
     - ``check-correlation-piautos_roc``
     - ``check-correlation-bad``
   * - flat timing
     -
     - ``check-flat-timing``
     - ``check-flat-timing-bad``
   * - hand-off views
     - ``check-handoff-link_slice-func``, ``-shift``, ``-supplies``
     - ``check-handoff-piautos_roc-func``, ``-shift``, ``-supplies``,
       ``check-handoff-views``
     - ``check-handoff-bad``
   * - mutant proofs
     - ``mutant-proofs``, both levels
     -
     - ``check-mutant-proof-bad``
   * - spare cells
     - ``check-spares-link_slice``
     - ``check-spares-piautos_roc``
     - ``check-spares-bad``
   * - mutant miters
     - ``mutant-miter-queue_region_write_open``
     - ``mutant-miter-committed_sent_line_no_reset``,
       ``mutant-miter-allocator_idle``
     - ``check-mutant-miter-bad``
   * - slice input rule
     - ``check-slice-input``, with the top's testbench
     -
     - ``check-slice-input-bad``
   * - clock-path slew
     - ``check-clock-slew-link_slice``
     - ``check-clock-slew-piautos_roc``
     - ``check-clock-slew-bad``
   * - spare clocks
     - ``check-spare-clocks-link_slice``
     - ``check-spare-clocks-piautos_roc``
     - ``check-spare-clocks-bad``
   * - strict antenna reading
     - ``check-antenna-strict-link_slice``
     - ``check-antenna-strict-piautos_roc``
     - ``check-antenna-strict-bad``

``make checks-link_slice``, ``make checks-piautos_roc`` and ``make
checks-bad`` run each column, and ``make signoff`` runs all three after
sign-off and the density rules. Each level's target also runs
``equiv-LEVEL``, which proves the level's synthesized netlist equal to the
RTL with the equivalence checker, so that ``make signoff`` covers the chain
from RTL to layout together with sign-off's own comparisons of the final
netlist. The exceptions are the hand-off checks, which ``make
handoff`` runs with their bad case (``make check-handoff`` alone), and the
mutant proofs, the mutant miters and the slice input rule, which run from
their own targets (``make mutant-proofs``, ``make mutant-miters``, and
``make bench`` for the slice input rule) while their bad cases run in
``make checks-bad``. A bad-case target passes only when the check
rejects its case for the expected reason:

.. list-table::
   :header-rows: 1

   * - check
     - bad case
     - expected rejection
   * - scan shift
     - ``tests/cases/scan_shift/chain_cut.v``: two chains of four flops, the
       second cut after its second flop
     - chain 1 only
   * - reset
     - ``tests/cases/reset_sim/queue_words_no_reset.patch``, applied to a copy
       of the RTL: the queue word count loses its reset
     - ``queue_words`` unknown
   * - TopMetal2 spacing
     - ``tests/cases/tm2_spacing/make_cases.py``: two 6 um lines 60 um long
       and 4 um apart, and a second GDS of near misses that must pass
     - the close lines, not the near misses
   * - flow figures
     - ``tests/cases/correlation/margin_minus_1ns.tcl``: a stage margin of
       -1 ns
     - the WNS bound
   * - flat timing
     - ``tests/cases/flat_timing/uncertainty_5ns.sdc``: 5 ns of setup
       uncertainty on ``core_clk``. The slice's slow view read at the fast
       corner
     - setup at the slow corner, and the pins that read better through the
       views than flat
   * - hand-off views
     - ``tests/cases/handoff/unknown_cell.sed``, applied to a copy of the
       top's netlist: ``u_slice2`` becomes ``link_slice_unknown``.
       ``missing_port.sdc``, added to the top's functional constraints: an
       input delay on ``region_data[512]``. ``fast_pin_renamed.sed`` and
       ``slow_cell_renamed.sed``, each applied to a copy of one of the
       slice's Liberty files: ``link_symbol[0]`` renamed, and the cell renamed
     - each case for its own reason: the unknown cell at link, the missing
       port, the pin only in the LEF, and the slice without a slow Liberty
       cell
   * - mutant proofs
     - ``tests/cases/reset_sim/queue_words_no_reset.patch`` again, compared
       with the RTL at the slice's ports
     - not equal, not merely unproved
   * - mutant miters
     - the proof of ``sent_line`` alone with a core reset of one edge, which
       the synchronizer never gives
     - the assertion that the mutant's counts never meet valid settings
   * - slice input rule
     - ``tests/cases/slice_input/grants_tb.sv``: one slice alone, with eight
       one-word grants to a link, a ninth, and a second grant to a link whose
       first frame is still open
     - the ninth grant and the grant to the open link, not the eight
   * - spare cells
     - ``tests/cases/spares/broken_group.tcl``, sourced on the slice's final
       database: a spare output joined to a logic net, a spare input
       disconnected, dont_touch taken off a spare buffer, a spare flop
       replaced by a scan flop and one group removed
     - each fault under its own item: groups, inputs, outputs, chains,
       dont_touch and reach
   * - clock-path slew
     - ``tests/cases/clock_slew/limit_50ps.sdc``, read after the slice's
       functional constraints: a clock-path limit of 50 ps. The slice's
       functional constraints without their clock-path limit
     - the pins over 50 ps at the slow corner, and the clock without a limit
   * - spare clocks
     - the slice's final database with ``spare_0_flop0/CLK`` and
       ``spare_0_flop1/RESET_B`` back on their group's tie net
     - the flop without a clock and the tied reset
   * - strict antenna reading
     - ``tests/cases/antenna_strict/make_bad.py`` writes one gate of
       0.13 x 2.0 um under a 10 x 10 um Metal1 plate, with no diffusion on
       its net (ratio about 385)
     - ``Ant.b_Metal1`` and the cumulative rule on every layer above

Last results
------------

Read in run R45, on a clean clone of commit ``2a024b6`` rebuilt from
synthesis for release 2.1. Each level was read on its final database
(``11_eco``, with ``10_pre_route``, ``9_cts`` and ``10_route`` for the flow
figures) and the GDS built from it, by ``make -k checks-link_slice
checks-piautos_roc checks-bad`` and then ``make handoff``. The run was
stopped while the top's strict antenna reading ran, and that reading, the
two equivalence proofs and the bad cases were then run on their own with
the same targets. The slice is release 2.0's, byte-equal to R42's, and reads
as it did there.

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - scan shift
     - PASS: 3 chains, 2,020 flops, 256 bits each, no bit wrong
     - PASS: 16 chains, 15,769 flops, 256 bits each, no bit wrong
   * - reset
     - PASS: no X in 200 core cycles
     - PASS: no X in 200 core cycles
   * - TopMetal2 spacing
     - PASS: no TopMetal2 shape in the GDS
     - PASS: 469 shapes, 26 wider than 5 um, no pair too close
   * - flow figures, net delay
     - FAIL: mean error 7.1%, 8 nets beyond 25%
     - FAIL: mean error 15.5%, 177 nets beyond 25% (R42: 17.9%, 241)
   * - flow figures, WNS
     - met: 0.772 ns against 0.719 ns (gap 0.053 ns), no endpoint failing
       only after route
     - met: 0.485 ns against 0.532 ns (gap 0.047 ns), no endpoint failing
       only after route (R42: gap 0.049 ns)
   * - spare cells
     - PASS: 26 groups, 312 cells, every item clean, farthest cell
       179.7 um from a whole group (reach 180 um)
     - PASS: 100 groups, 1,200 cells, every item clean, farthest cell
       144.5 um from a whole group (reach 145 um)
   * - spare clocks, both modes
     - PASS: 52 flops, worst offset -52 ps, worst slew 78 ps
     - PASS: 200 flops, worst offset -107 ps, worst slew 141 ps (R42:
       -139 ps and 150 ps)
   * - clock-path slew, both modes, slow / fast / typical
     - PASS: 2,846 pins, worst 0.139 / 0.087 / 0.107 ns against 0.23 ns
     - PASS: 23,149 pins, worst 0.203 / 0.128 / 0.161 ns against 0.23 ns
   * - flat timing, ``func``
     -
     - PASS: setup 0.332 ns (slow), hold 0.061 ns (fast), 0.233 ns (slow),
       views agree within 0.020 ns
   * - flat timing, ``shift``
     -
     - PASS: setup 2.668 ns (slow), hold 0.061 ns (fast), 0.233 ns (slow),
       views agree within 0.020 ns
   * - strict antenna reading
     - PASS: no marker in 31 rules
     - PASS: no marker in 31 rules
   * - equivalence, synthesized netlist against the RTL
     - PASS: equivalent, with ``scan_en`` held at 0
     - PASS: equivalent, with ``scan_en`` held at 0
   * - hand-off views
     - PASS: 670 pins agree in LEF and Liberty, netlists and constraints
       read
     - PASS: 1,127 pins agree in LEF and Liberty, netlists and constraints
       read with the four slices linked

Every bad case was rejected for its expected reason:

.. list-table::
   :header-rows: 1

   * - check
     - rejection in R45
   * - scan shift
     - chain 1 only, 4 flops with 132 bits wrong
   * - reset
     - ``queue_words`` unknown from 57.1 ns, in all 200 samples
   * - TopMetal2 spacing
     - two edge pairs closer than 5 um between the two close lines, and
       none among the near misses, which pass
   * - flow figures
     - a WNS gap of 1.103 ns against 0.150 ns
   * - flat timing
     - setup at -4.468 ns at the slow corner, and at the fast corner 344
       slice pins that read better through the views than flat, such as
       the setup of ``u_slice1/scan_in[1]`` by 122 ps
   * - hand-off views
     - ``link_slice_unknown`` not found at link, no port
       ``region_data[512]``, ``link_symbol[0]`` only in the LEF, and the
       renamed slow cell
   * - mutant proofs
     - not equal at the slice's ports, in 2.2 s
   * - mutant miters
     - the assertion on the counts failed at step 4 of the base case
   * - slice input rule
     - the ninth grant and the grant to a link that still takes a frame of
       region 0
   * - spare cells
     - every item, for example ``spare_10 is missing``, ``spare_0_mux/X
       drives _00001_``, ``spare_2_buf free`` and 562 cells beyond 180 um
       of a whole group (worst 258.9 um)
   * - spare clocks
     - ``spare_0_flop0`` without a clock at both corners and
       ``spare_0_flop1`` with its reset tied
   * - clock-path slew
     - the slice's pins over a 50 ps limit at the slow corner, and its
       constraints without a clock-path limit
   * - strict antenna reading
     - 7 markers, ``Ant.b_Metal1`` to ``Ant.b_TopMetal2``, one each

The mutant proofs, the mutant miters and the slice input rule on the
testbench have targets of their own outside these, which R45 ran after the
release runs: the three mutant miters passed, the testbench's 12 runs
passed with the slice input rule bound in, and the six mutants of the lock
filter and the seven of Revision C's ranking were each caught. The mutant
proofs ran only their bad case, so their last results are those of R15
(Verification, section Mutants).

Both levels miss the net-delay figure on its second bound, and the top its
mean as well. The WNS figure holds at both levels; at the top it missed in
R37, on three backbone input registers whose paths took hold delay cells
where the global route read their clock 1 ns late, until R40 removed the
cause.

The flat timing check passes in both modes. Flat timing meets setup and
hold with 0.061 ns of hold at the fast corner, and over every slice pin
within 0.3 ns of the worst the views agree with flat timing within 0.9 ps
(``build/checks/flat_timing/MODE_CORNER_boundary.txt``). The
``scan_in[2]`` pins that failed in R24 now agree within 1 ps, because the
slice has buffered its inputs at their pins since R25. The Integration notes
(Views against flat timing) give the figures.
