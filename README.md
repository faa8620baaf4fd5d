# Piautos-ROC

Piautos-ROC is the readout concentrator of one segment of a stitched monolithic
sensor. It takes the hit streams of 16 column regions, assigns each frame to
the live serial link with the fewest queued words, and sends it framed with a
CRC-16 and 8b/10b coded, one 10-bit symbol per link and cycle, on 16 links.
It is built in IHP SG13G2 at 140 MHz as a top level, `piautos_roc`, with four
hardened copies of the partition `link_slice`, each holding four links and
their queue SRAMs.

![Routed top level: the strip of the top's own logic over the four slices](doc/images/piautos_roc_routed.png)

**Release 2.1. Status: not signed off.** Release 2.1 carries Revision C of
the specification (`doc/plan.rst`, Revisions): a link that is in the grant
pool only through its 4-cycle window after its lock fell or its mask was
set ranks after every countable link, so it takes a frame only when every
countable link of the cycle takes one (review finding B1). A metal-only ECO
on release 2.0's layout was tried and cannot carry it: the ranking term
behind each of 120 registers needs two spare gates, 240 in all, against 63
spare logic cells within reach (run R43). Release 2.1 is therefore a new
layout of Revision C's RTL, frozen at `41ecd07`, with release 2.0's flow,
outline, pin order and supply straps. The slice's RTL, netlist and layout
are release 2.0's, and the top keeps release 2.0's ports, pin shapes, pin
order and outline (sign-off's frozen check). Run R45, a clean clone of
commit `2a024b6`, built both levels to GDS with fill and gave SIGNOFF
PASS for `link_slice` and `piautos_roc`, with the record written, the
release runs and the hand-off views. The
specification also asks the project's own checks and flow figures to pass,
and some miss: the net-delay figure at both levels, the kit's global
density minimums after fill, and a global route without overflow at the
top. Each stands below and in `signoff/pending` with its figures. Releases
1.1 (`68d1c9a`), 1.2 (`1354daf`) and 2.0 (`812b08a`) are built and signed
off from their own commits by `make release-1.1`, `make release-1.2` and
`make release-2.0` (R39, R44). Figures come from the runs named in the
table and in `runs/runs.rst`.

## Targets and results

The specification's limits are in `signoff/*.limits.toml`. Each figure names
the run in `runs/` that made it. The slice is release 2.0's, so its figures
are those of R42 and R44, read again in R45.

| target | limit | measured | run |
|---|---|---|---|
| cells, top's own logic + 4 slices | about 67,000 | 66,082 synthesized (37,098 + 4 x 7,246), 16 SRAMs; 65,869 in release 2.0 | R45 |
| spare cells, counted apart from the line above | none set | top: 100 groups (1,200 cells, 200 flops on the clock and reset trees, 29 of them in 18 groups behind 20 clock buffers of their own); each slice: 26 groups (312 cells, 52 flops on the trees); none in use at either level | R45 |
| `LINKS_PER_SLICE` | 3 to 5, nearest 67,000 cells | 4 | R01 |
| slice starting utilization | 50% | 50.1% | R02 |
| channels between slices | at most 40 um | 39.84 um | R02 |
| placed WNS, `link_slice` (slow, 5% OCV, 0.2 ns uncertainty) | no worse than -0.36 ns | +1.057 ns | R45 |
| placed WNS, `piautos_roc`, `core_clk` | no worse than -0.36 ns | +0.630 ns | R45 |
| first-symbol latency, queues empty | at most 12 cycles | 9 | R45 |
| backbone latency | exactly 2 cycles | 2 | R45 |
| link / hit words per kcycle, 16 links | at least 3,960 / 3,900 | 4,000.0 / 3,922.0 | R45 |
| link / hit words per kcycle, 12 links | at least 2,970 / 2,920 | 3,000.0 / 2,941.5 | R45 |
| sign-off setup / hold slack, slice | 0 / 0 | +0.741 / +0.126 ns | R45 |
| sign-off setup / hold slack, top | 0 / 0 | +0.334 / +0.061 ns (release 2.0: +0.157 / +0.055 ns) | R45 |
| static IR drop, slice / top (VDD, VSS) | 1.5% per rail and level (3% shared by the two levels) | 0.13%, 0.10% / 0.33%, 0.36% | R45 |
| post-CTS WNS with margin against routed WNS | within 150 ps, no endpoint failing only after route | slice 0.053 ns, none; top 0.047 ns, none | R45 |
| net delay, 1,000 longest nets, estimate against extraction | mean 10%, none over 25% | slice 7.1%, 8 over 25% (missed); top 15.5%, 177 over 25% (missed; release 2.0: 17.9%, 241) | R45 |
| flat timing across the hierarchy, both modes | 0 | setup +0.332 ns, hold +0.061 ns (`func`), +2.668 / +0.061 ns (`shift`); the slice views within 0.020 ns of flat on every compared slice pin | R45 |
| clock-path slew, every clock-tree pin, each mode and corner | 0.23 ns (the constraints') | worst 0.203 ns at the top, 0.139 ns in the slice (slow); every pin within, both modes, three corners | R45 |
| spare flops against the registers near them | within 150 ps, slew at most 150 ps | slice: all 52 (worst -52 ps, 78 ps); top: all 200 (worst -107 ps, 141 ps; release 2.0: -139 ps, 150 ps) | R45 |
| slices' registers against the top's own mean `core_clk` arrival | none set | -28 to +33 ps (slow), -16 to +50 ps (fast); release 2.0: +36 to +93, +40 to +55 | R45 |
| flow timer against sign-off, setup slow / hold fast | none set | slice +0.745 / +0.127 against +0.741 / +0.126 ns; top +0.333 / +0.062 against +0.334 / +0.061 ns | R45 |
| global route entering detailed routing, over the adjusted capacity | 0 (the project's) | slice 0; top 412 tracks (missed; release 2.0: 341) | R45 |
| density after fill, the kit's global rules, slice / top | Metal1 to Metal5 at least 35%, TopMetal1 and TopMetal2 at least 25% | slice: Metal2 32.0%, TopMetal2 0% (the top draws it), the others met; top: Metal2 30.14%, Metal3 33.61%, Metal4 34.56%, the others met (missed; chip rules, counting the SRAMs' own metal; release 2.0: 29.25%, 33.6%, 34.5%) | R45 |
| density after fill, the kit's 800 um windows | Metal2 with fill at least 25% | met at both levels: the kit's deck finds no window under 25%, the top's lowest at 25.79% by our count (release 2.0: five top windows at 24.22% to 24.99%) | R45 |
| mutants caught, top / slice | 85% and 70% control | 28 of 30 and 17 of 20 / 30 of 30 and 19 of 20; the 6 lock filter and 7 Revision C mutants all caught | R45 |
| line / branch coverage, top / slice | 90% | 99.9% / 98.4%, 99.68% / 97.0% | R45 |

Power on the workload at the typical corner is 20.3 mW per slice and 128.4 mW for the top with its slices (release 2.0: 129.3 mW) (R45).

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`, with Revisions B and C and the RTL freeze
  of release 2.1), interface and register map (`doc/interface.rst`), design
  review with a round on Revision C (`doc/design_review.rst`, C1 to C7).
- RTL of both levels with Revision C, frozen at commit `41ecd07`. Only the
  allocator's rank terms change from release 2.0; the slice does not. The
  top's 16 chains hold all 15,769 functional flops.
- Review finding B1: a link in its window after its lock fell or its mask
  was set no longer takes a frame while a countable link is free. The
  directed test `test=leave_rank` checks every grant against the model's
  grant order in B1's case, its mask twin, the last countable link leaving,
  two links leaving at once and a grant in each window cycle; B1's case and
  the mask case fail on release 2.0's RTL and pass on Revision C
  (`doc/verification.rst`).
- Reference model and testbench: the 12 runs, the lock filter test and the
  Revision C test pass at both levels with coverage and mutants as in
  release 2.0; the six lock filter mutants and seven hand-written mutants
  of Revision C are each caught, in CI.
- Constraints by mode with transition limits of 1.0 ns on signal nets and
  0.23 ns on clock paths (`doc/constraints.rst`), technology set-up,
  synthesis, floorplan, power grid, pins, scan, placement, clock trees,
  routing, ECOs, metal fill and GDS of both levels, kept as a flow library
  for later blocks (`doc/flow.rst`), with release 1.2's metal-only ECO stage.
- Spare flops on the clock and reset trees at both levels. At the top they
  stay on the free-running tree, and the clock tree stage moves, delays or
  drives harder those that the tree builder left early or slow, so every
  spare flop meets the spare clock check with room (`doc/layout.rst`, R45).
- The WNS flow figure at both levels (gap 0.053 ns slice, 0.047 ns top, no
  endpoint failing only after routing), the top's placed WNS (+0.630 ns),
  the clock arrival at the slices (now within -28 to +50 ps of the top's
  mean), the flow's timer against sign-off, and the slice's global route
  without overflow.
- The top's Metal2 800 um windows: the fill's passes had left the narrow
  channels between the strip's Metal2 routes empty; the top now fills them
  (`--fill-gaps`), and the kit's deck finds no Metal2 window under 25%
  (R45; lowest 25.79% by our count; release 2.0 had five windows at 24.22%
  to 24.99%).
- Sign-off: SIGNOFF PASS for the slice and the top (R45), in both modes at
  every corner, LVS of the merged filled top GDS included, with the record
  written and the release runs passed. The whole runs read the SRAMs in the
  slice, and the slice at the top, as black boxes. The kit's density rules
  run from configurations of their own (`make signoff-density`).
- The top's frozen comparison against release 2.0's final top (`make
  signoff-frozen-2.0`): ports, pin shapes, pin order and outline unchanged;
  as a new layout it adds 17,167 cells and removes 16,997 (R45).
- Equivalence from RTL to layout in `make signoff`: the equivalence checker
  proves each level's synthesized netlist equal to its RTL, and sign-off
  proves the final netlist equal to the synthesized one and to the RTL.
- Own checks that pass on release 2.1 (R45): scan shift through all chains,
  four-state reset simulation, TopMetal2 spacing, flat timing across the
  hierarchy in both modes with the views' agreement, the spare cells with
  none in use, the spare clocks of both levels, the clock-path slew at every
  clock-tree pin, the stricter reading of the kit's antenna deck on both
  filled GDS, the hand-off views' read-back, floorplan and scan targets, and
  every bad case. The strict antenna reading now runs inside `make signoff`
  (its relative report path had made it fail there; R42 record).
- Releases 1.1, 1.2 and 2.0 are built and signed off from their own
  commits; release 2.0's rebuild is byte for byte R42's (R44).

Open:

- The net-delay flow figure misses at both levels: 8 of the slice's 1,000
  longest nets lie beyond 25% (mean 7.1%), and 177 of the top's (mean
  15.5%; release 2.0: 241 and 17.9%). The transition limits cut the strip's
  long nets, so more of the top's longest nets are detoured ones that the
  estimate reads low (`doc/correlation.rst`).
- The top's global route enters detailed routing with 412 tracks over its
  adjusted capacity (release 2.0: 341), on the strip's gcell edges that
  cross a TopMetal1 stripe and those that backbone hops cross, as R40
  found (`runs/r40_top_route_overflow_causes.rst`). The figure moves by a
  factor of up to three between layouts of one floorplan (385, 1,088 and
  412 tracks on release 2.1's trial layouts). The detailed router closes
  with no violation.
- The kit's global density minimums after fill: Metal2 (32.0%) and
  TopMetal2 (0%) in the slice, and Metal2, Metal3 and Metal4 (30.14%,
  33.61%, 34.56%) at the top, counting the SRAM macros' own metal. They are
  chip rules: the SRAMs keep Metal1 to Metal4 free of fill and the strip's
  Metal2 is taken by routing and pin access, and the integration notes say
  what the chip's assembly must do.
- The top's DRC with the kit's extra rules, read flat on release 2.1's
  filled GDS (`make signoff-extra-rules`), is not signed off: its first run
  found no marker in seven of its eight parts, and the machine's memory
  limit stopped the eighth while other sign-off runs ran beside it; a
  second run had not ended when this release was made (R45). Release 2.0's
  layout passed it (R42).
- Review finding C1 has no directed test: `test=leave_rank` leaves every
  window link with boundary FIFO and frame room, so a leaving link with a
  full FIFO is not exercised.
- The two formal mutant proofs rest on recorded assumptions (R19). The
  slice input rule runs in `make bench`, not in sign-off, and on the 12
  runs only.

## Using the repository

The test command, which CI runs:

    make ci

It runs the testbench at both levels with coverage and mutants, the lock
filter's six and Revision C's seven hand-written mutants (`make
mutants-lock_filter`, `make mutants-rank`), the slice's flow through
placement, equivalence of the placed netlist with the RTL, early sign-off of
both levels and the floorplan check (about 20 minutes on 15 cores). `make signoff`
builds both levels to GDS with fill (about 17 minutes on 6 threads), signs off
the slice and the top (about 20 minutes), runs the kit's density rules from their
own configurations (`make signoff-density`, about 21 minutes, which ends open
on the density rows of `signoff/pending`) and runs the project's own checks
(`doc/checks.rst`), the synthesized netlists' equivalence proofs among
them. `make release-2.0` checks out release 2.0's commit into a work tree
under `build/releases/` and runs its own `make signoff` (about two hours;
it ends on its own open net-delay figure, as at its release), as `make
release-1.1` and `make release-1.2` do for those releases (release 1.2 also
runs its ECO netlist's proof). With release 2.0 built, `make
signoff-frozen-2.0` compares the top's ports, pin shapes, pin order and
outline with release 2.0's, and `make handoff-2.0` writes release 2.0's
hand-off views, against which `make handoff` marks each view of release 2.1
changed or unchanged; `make handoff` writes the views of both levels (GDS,
LEF, Liberty, netlists, SPEF, SDC and a manifest) into `build/handoff/` and
reads them back, and the integration notes describe them. `make
signoff-extra-rules` runs the top's DRC with the kit's extra rules alone and
flat (about two and a half hours). `make mutant-miters` runs the formal
proofs of two surviving mutants (about 10 minutes), `make spare-count`
counts the spare cells of both levels, and `make slice-clocks-piautos_roc`
reports the clock arrival at each slice against the top's own registers.
Other targets: `make synth-link_slice`, `make place-piautos_roc`, `make
fill-LEVEL`, `make layout`, `make signoff-timing`, `make equiv-LEVEL`.

The project needs the machine's `signoff` command, OpenROAD, Yosys with
SymbiYosys, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The tools that run synthesis,
placement and routing, simulation and equivalence, with their versions, are
listed in `tools/README.rst`.

Make `build/` a link to a folder outside the checkout before the first run,
so that runs start empty and large files stay out of the tree.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with Revisions B and C |
| `tb/`, `model/` | top-level testbench and reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, shared stage scripts and the layout scripts of both levels, from floorplan to ECO, fill and GDS, kept as a library for later blocks (`doc/flow.rst`), with release 1.2's metal-only ECO stage (`flow/piautos_roc_lock_filter/`) |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, verification, floorplan, layout flow, flow library, constraints, technology set-up, own checks, review, integration notes, correlation record, release 1.2's ECO note |
| `runs/` | run table and records |
| `scripts/`, `mk/`, `tests/cases/` | own checks, their make includes and their bad inputs |
| `tools/` | tool-specific make includes and scripts |
