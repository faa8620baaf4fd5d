# Piautos-ROC

Piautos-ROC is the readout concentrator of one segment of a stitched monolithic
sensor. It takes the hit streams of 16 column regions, assigns each frame to
the live serial link with the fewest queued words, and sends it framed with a
CRC-16 and 8b/10b coded, one 10-bit symbol per link and cycle, on 16 links.
It is built in IHP SG13G2 at 140 MHz as a top level, `piautos_roc`, with four
hardened copies of the partition `link_slice`, each holding four links and
their queue SRAMs.

![Routed top level: the strip of the top's own logic over the four slices](doc/images/piautos_roc_routed.png)

**Release 1.1. Status: not signed off.** Both levels pass the sign-off
command: a clean clone of commit `2beb8cc` rebuilt both levels to GDS, gave
SIGNOFF PASS for `link_slice` and for `piautos_roc` with the record written,
built and read back the hand-off views, and passed the release runs of both
levels (run R26). The top's DRC with the kit's extra rules, read flat with the
slice and its SRAMs, passed on the same layout (6,763 s). The specification also asks the
project's own checks to pass. One of them misses and stands in
`signoff/pending` with its figures: the net-delay flow figure at both levels
(nets beyond 25%, and at the top also the mean), after the attempts recorded
in runs R06 to R14, R21, R22 and R25. The first landing of release 1.1
(`96b6b87`, run R24) also missed the agreement of the slice views with flat
timing on one scan input and the top's WNS flow figure. Both hold on this
layout. Release 1.0 is commit `c7e8a9a`. Figures come from the commits
named in `runs/runs.rst`.

## Targets and results

The specification's limits are in `signoff/*.limits.toml`. Each figure names
the run in `runs/` that made it.

| target | limit | measured | run |
|---|---|---|---|
| cells, top's own logic + 4 slices | about 67,000 | 65,656 (36,672 + 4 x 7,246), 16 SRAMs | R26 |
| spare cells, counted apart from the line above | none set | 2,448: 100 groups (1,200 cells, 19,777 um2) at the top, 26 groups (312 cells, 5,142 um2) in each slice | R26 |
| `LINKS_PER_SLICE` | 3 to 5, nearest 67,000 cells | 4 | R01 |
| slice starting utilization | 50% | 50.1% | R02 |
| channels between slices | at most 40 um | 39.84 um | R02 |
| placed WNS, `link_slice` (slow, 5% OCV, 0.2 ns uncertainty) | no worse than -0.36 ns | +0.921 ns | R26 |
| placed WNS, `piautos_roc`, `core_clk` | no worse than -0.36 ns | -0.514 ns (missed; +0.280 ns after the clock tree) | R26 |
| first-symbol latency, queues empty | at most 12 cycles | 9 | R26 |
| backbone latency | exactly 2 cycles | 2 | R26 |
| link / hit words per kcycle, 16 links | at least 3,960 / 3,900 | 4,000.0 / 3,922.0 | R26 |
| link / hit words per kcycle, 12 links | at least 2,970 / 2,920 | 3,000.0 / 2,941.5 | R26 |
| sign-off setup / hold slack, slice | 0 / 0 | +0.765 / +0.133 ns | R26 |
| sign-off setup / hold slack, top | 0 / 0 | +0.301 / +0.063 ns | R26 |
| static IR drop, slice / top (VDD, VSS) | 1.5% per rail and level (3% shared by the two levels) | 0.08%, 0.05% / 0.32%, 0.34% | R26 |
| post-CTS WNS with margin against routed WNS | within 150 ps, no endpoint failing only after route | slice 0.061 ns; top 0.058 ns; none | R26 |
| net delay, 1,000 longest nets, estimate against extraction | mean 10%, none over 25% | slice 8.6%, 21 over 25% (missed); top 10.2%, 49 over 25% (missed) | R26 |
| flat timing across the hierarchy, both modes | 0 | setup +0.238 ns, hold +0.054 ns; the slice views within 1.2 ps of flat on every compared slice pin | R26 |
| mutants caught, top / slice | 85% and 70% control | 27 of 30 and 17 of 20 / 30 of 30 and 19 of 20; all 7 survivors proved equal to the RTL | R26, R15, R19 |
| line / branch coverage, top / slice | 90% | 99.85% / 98.4%, 99.68% / 97.0% | R26 |

Power on the workload at the typical corner is 19.7 mW per slice and
125.1 mW for the top with its slices (R26).

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface and register map
  (`doc/interface.rst`), design review (`doc/design_review.rst`).
- RTL of both levels, frozen at commit `842a4f4` with the derived outline
  (`doc/plan.rst`, RTL freeze), which the locked limits now hold as goals.
  No RTL changed in release 1.1.
- Reference model and testbench (`doc/verification.rst`): 12 runs pass at
  both levels, with coverage and mutants. Of the seven surviving mutants,
  five are proved equal to the RTL by the equivalence checker (R15) and two
  by formal proofs under recorded assumptions (R19, again in R26). The rule
  that the top's allocator keeps on every slice's inputs is in the interface
  and is checked by the testbench on every slice (`make check-slice-input`).
- Constraints by mode, technology set-up, synthesis, floorplan, power grid,
  pins, scan insertion and stitching, placement, clock trees, routing, ECOs
  and GDS of both levels, and the flow kept as a library for later blocks
  (`doc/flow.rst`). New in 1.1: spare-cell groups in the base layers of
  both levels for metal-only fixes (R20), the top's queue-count registers
  fenced above their slices with a planned reset tree, the slice's wire
  estimate at the layers' own values, the constraints read behind the
  extracted wires in every ECO round (R18, R22), the slice's SRAM pairs
  2.52 um apart (R23), a buffer beside every slice input pin and the top's
  repairs at a higher area price (R25).
- Sign-off: SIGNOFF PASS at both levels (R26), in both modes at every
  corner, LVS of the merged top GDS included, with the record written. The
  whole runs read the SRAMs in the slice, and the slice at the top, as black
  boxes, and the top's whole run leaves out the kit's extra DRC rules
  (`[decks] extra_rules = false`, as a release of over 10,000 cells does).
  The top's DRC with the extra rules, run flat in a build without the
  slice's sign-off (`make signoff-extra-rules`), found the abutting SRAM
  pairs of release 1.0 and 1.1's first layout (R23), passed on the first
  landing's layout in 6,219 s (R24), and passed on the released layout
  in 6,763 s (R26).
- Own checks that pass on the final layouts (R26): scan shift through all
  16 chains of the top and the 3 of the slice, in the simulator from an
  unknown start, four-state reset simulation, TopMetal2 spacing (TM2.bR) on
  both GDS files, flat timing across the hierarchy in both modes with the
  slice views within 1.2 ps of flat on every compared slice pin, the WNS
  flow figure at both levels, floorplan and scan targets, the spare cells,
  the hand-off views' read-back, and every bad case.
- Hand-off: `make handoff` builds the views of both levels with a manifest
  and reads them back; integration notes (`doc/integration.rst`) and the
  correlation record (`doc/correlation.rst`).

Open:

- The net-delay flow figure misses at both levels and stands in
  `signoff/pending`: 21 of the slice's 1,000 longest nets lie beyond 25%
  (mean 8.6%), and 49 of the top's, whose mean of 10.2% also misses its
  bound (R26). Across the layouts of R22 to R26 the slice's count ran from
  6 to 21 and the top's mean from 9.2% to 12.1% with the layout alone. The
  fenced queue-count registers and the slice's own wire values took their
  kinds of nets out of the misses. What is left are nets that the router
  detours, read low (most of the slice's, and at the top broadcast bits into
  the slices detoured up to the top of the crowded strip), and straight nets
  with few cuts and neighbours, read high. Repeaters on long nets, a tighter
  slew limit, the global-route capacity taken from the routed usage and
  estimates from the global routes were tried and not adopted (R21, R22,
  R25).
- The top's placed WNS reads -0.514 ns against the project's own target of
  -0.36 ns (R26), although the place stage's repair ended at +0.642 ns. The
  placement improvement that follows the repair works for wire length alone
  and moved two gates that the repair had rebuilt 350 um from their loads
  (R27). The clock tree stage's repair takes the top to +0.280 ns, and the
  WNS flow figure, which starts there, holds. Improving the placement ahead
  of the repair cured the placed WNS on one layout, which then kept 0.2 ns
  less setup in flat timing, so it was not adopted for this release (R27).
- No global route of the top is free of overflow before detailed routing
  (512 tracks over the adjusted capacity, R26). The detailed router uses
  up to 89% of Metal3's tracks where the global route allows 50%,
  and closes with no violations, so the overflow is the adjustment's. The
  adjustment taken from the routed usage removes most of it, but then the
  net-delay figure misses its mean bound, so it is not used (R22).
- The slices' registers receive `core_clk` 52 to 122 ps after the top's own
  at the slow corner (37 to 95 ps at the fast corner, R26), because the
  clock pad in front of each slice was sized on an earlier layout (R18,
  R23). Sign-off and flat timing pass with it.
- The flow's own timer reads the top slower than sign-off does (+0.225 ns
  after the ECO against +0.301 ns, R26; on R23's layout +0.141 against
  +0.522 ns on the longest paths), from its extraction and its delay
  calculation.
- The two formal mutant proofs rest on recorded assumptions (R19): the
  slice's on the slice input rule, and mutant 10's on the synchronized reset,
  which test mode bypasses. The slice's proof has no bad case of its own.
  The sign-off command does not accept the testbench's bind, so the slice
  input rule runs in `make bench`, not in sign-off.
- Not checked at either level: the kit's metal density rules, which need
  fill; the GDS carries no metal fill, which is left to the chip's
  assembly.

## Using the repository

The test command, which CI runs:

    make ci

It runs the testbench at both levels with coverage and mutants, the slice's
flow through placement, equivalence of the placed netlist with the RTL, early
sign-off of both levels and the floorplan check (about 8 minutes on 15
cores). `make signoff` builds both levels to GDS (about 9 minutes on 6 threads),
and runs the whole sign-off (about 20 minutes) and the project's own checks
(`doc/checks.rst`). `make handoff` writes the hand-off views of both levels
(GDS, LEF, Liberty, netlists, SPEF, SDC and a manifest) into `build/handoff/`
from the final databases and reads them back, in under a minute once the
layouts exist. The integration notes describe these views.
`make signoff-extra-rules` runs the top's DRC with the
kit's extra rules alone, which takes over an hour. `make mutant-miters` runs
the formal proofs of two surviving mutants (about 10 minutes), and `make
spare-count` counts the spare cells of both levels. Other targets: `make
synth-link_slice`, `make place-piautos_roc`, `make layout`, `make
signoff-timing`, `make signoff`.

The project needs the machine's `signoff` command, OpenROAD, Yosys with
SymbiYosys, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The tools that run synthesis,
placement and routing, simulation and equivalence, with their versions, are
listed in `tools/README.rst`.

Make `build/` a link to a folder outside the checkout before the first run,
so that runs start empty and large files stay out of the tree.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | top-level testbench and reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, shared stage scripts and the layout scripts of both levels, from floorplan to ECO and GDS, kept as a library for later blocks (`doc/flow.rst`) |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, verification, floorplan, layout flow, flow library, constraints, technology set-up, own checks, review, integration notes, correlation record |
| `runs/` | run table and records |
| `scripts/`, `mk/`, `tests/cases/` | own checks, their make include and their bad inputs |
| `tools/` | tool-specific make includes and scripts |
