# Piautos-ROC

Piautos-ROC is the readout concentrator of one segment of a stitched monolithic
sensor. It takes the hit streams of 16 column regions, assigns each frame to
the live serial link with the fewest queued words, and sends it framed with a
CRC-16 and 8b/10b coded, one 10-bit symbol per link and cycle, on 16 links.
It is built in IHP SG13G2 at 140 MHz as a top level, `piautos_roc`, with four
hardened copies of the partition `link_slice`, each holding four links and
their queue SRAMs.

![Routed top level: the strip of the top's own logic over the four slices](doc/images/piautos_roc_routed.png)

**Release 2.0. Status: not signed off.** Release 2.0 lays out both levels again
from the RTL of Revision B (`doc/plan.rst`, Revisions: a link leaves the
allocator's pool only after two consecutive low lock samples), frozen at
commit `c867143` with the outline, pin order and supply straps of release
1.1. Its filter registers are ordinary scan flops on the top's chains. The
base layers carry spare flops already on the clock and reset trees, the
constraints limit every net's transition, both levels are filled, and the
flow's timer reads as sign-off does (runs R30 to R38). Its first landing
(R37) missed the WNS flow figure and entered the top's detailed routing
with overflow; run R40 found the causes (a clock buffer in a gcell without
horizontal capacity, the rails' via stacks, TopMetal2's adjustment and the
global router's restart off the tracks) and R41 a missing repair in the ECO
rounds. Run R42, a clean clone of commit `a0c4c1b`, built both levels to
GDS with fill and gave SIGNOFF PASS for `link_slice` and `piautos_roc`, with
the record written, the release runs and the hand-off views. The
specification also asks the project's own checks and flow figures to pass,
and some miss: the net-delay figure at both levels, the kit's density
rules after fill (global minimums at both levels, five Metal2 windows at
the top), and a global route without overflow at the top. Each stands below and in `signoff/pending` with its figures. Releases
1.1 (`68d1c9a`) and 1.2 (`1354daf`) are built and signed off from their own
commits by `make release-1.1` and `make release-1.2` (R39). Figures come
from the runs named in the table and in `runs/runs.rst`.

## Targets and results

The specification's limits are in `signoff/*.limits.toml`. Each figure names
the run in `runs/` that made it.

| target | limit | measured | run |
|---|---|---|---|
| cells, top's own logic + 4 slices | about 67,000 | 65,869 synthesized (36,885 + 4 x 7,246), 16 SRAMs; 65,656 in releases 1.1 and 1.2 | R42 |
| spare cells, counted apart from the line above | none set | top: 100 groups (1,200 cells, 19,777 um2, 200 flops on the clock and reset trees); each slice: 26 groups (312 cells, 5,142 um2, 52 flops on the trees) | R42 |
| `LINKS_PER_SLICE` | 3 to 5, nearest 67,000 cells | 4 | R01 |
| slice starting utilization | 50% | 50.1% | R02 |
| channels between slices | at most 40 um | 39.84 um | R02 |
| placed WNS, `link_slice` (slow, 5% OCV, 0.2 ns uncertainty) | no worse than -0.36 ns | +1.057 ns | R42 |
| placed WNS, `piautos_roc`, `core_clk` | no worse than -0.36 ns | +0.668 ns (release 1.1: -0.514 ns) | R42 |
| first-symbol latency, queues empty | at most 12 cycles | 9 | R42 |
| backbone latency | exactly 2 cycles | 2 | R42 |
| link / hit words per kcycle, 16 links | at least 3,960 / 3,900 | 4,000.0 / 3,922.0 | R42 |
| link / hit words per kcycle, 12 links | at least 2,970 / 2,920 | 3,000.0 / 2,941.5 | R42 |
| sign-off setup / hold slack, slice | 0 / 0 | +0.741 / +0.126 ns | R42 |
| sign-off setup / hold slack, top | 0 / 0 | +0.157 / +0.055 ns (first landing R37: +0.030 / +0.058 ns) | R42 |
| static IR drop, slice / top (VDD, VSS) | 1.5% per rail and level (3% shared by the two levels) | 0.13%, 0.10% / 0.33%, 0.36% | R42 |
| post-CTS WNS with margin against routed WNS | within 150 ps, no endpoint failing only after route | slice 0.053 ns, none; top 0.049 ns, none (R37: 0.273 ns, 3 endpoints) | R42 |
| net delay, 1,000 longest nets, estimate against extraction | mean 10%, none over 25% | slice 7.1%, 8 over 25% (missed); top 17.9%, 241 over 25% (missed) | R42 |
| flat timing across the hierarchy, both modes | 0 | setup +0.158 ns, hold +0.053 ns (`func`), +3.346 / +0.053 ns (`shift`); the slice views within 0.020 ns of flat on every compared slice pin | R42 |
| clock-path slew, every clock-tree pin, each mode and corner | 0.23 ns (the constraints') | worst 0.194 ns at the top, 0.139 ns in the slice (slow); every pin within, both modes, three corners | R42 |
| spare flops against the registers near them | within 150 ps, slew at most 150 ps | slice: all 52 (worst -52 ps, 78 ps); top: all 200 (worst -139 ps, 150 ps; R37: 6 over) | R42 |
| slices' registers against the top's own mean `core_clk` arrival | none set | +36 to +93 ps (slow), +40 to +55 ps (fast); R37: +27 to +56, +18 to +43; release 1.1: +52 to +122, +37 to +95 | R42 |
| flow timer against sign-off, setup slow / hold fast | none set | slice +0.745 / +0.127 against +0.741 / +0.126 ns; top +0.159 / +0.054 against +0.157 / +0.055 ns | R42 |
| global route entering detailed routing, over the adjusted capacity | 0 (the project's) | slice 0; top 341 tracks (missed; R37: 499) | R42 |
| density after fill, the kit's global rules, slice / top | Metal1 to Metal5 at least 35%, TopMetal1 and TopMetal2 at least 25% | slice: Metal2 32.0%, TopMetal2 0% (the top draws it), the others met; top: Metal2 29.25%, Metal3 33.6%, Metal4 34.5% and five Metal2 800 um windows at 24.22% to 24.99% (R37: one), the others met (missed) | R42 |
| mutants caught, top / slice | 85% and 70% control | 28 of 30 and 17 of 20 / 30 of 30 and 19 of 20; the 6 filter mutants all caught | R42 |
| line / branch coverage, top / slice | 90% | 99.9% / 98.4%, 99.68% / 97.0% | R42 |

Power on the workload at the typical corner is 20.3 mW per slice and 129.3 mW for the top with its slices (R42).

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`, with Revision B and the RTL freeze of
  release 2.0), interface and register map (`doc/interface.rst`), design
  review (`doc/design_review.rst`).
- RTL of both levels with Revision B, frozen at commit `c867143`. The 16
  filter registers are scan flops on the top's `core_clk` chains (16 chains,
  15,769 flops, every functional flop on a chain).
- Reference model and testbench (`doc/verification.rst`): 12 runs and the
  directed lock test pass at both levels, with coverage and mutants; the six
  hand-written filter mutants are caught in CI.
- Constraints by mode with transition limits of 1.0 ns on signal nets and
  0.23 ns on clock paths (`doc/constraints.rst`), repaired at every stage
  and in the ECO rounds on the extracted wires (R41), technology set-up,
  synthesis, floorplan, power grid, pins, scan, placement, clock trees,
  routing, ECOs, metal fill and GDS of both levels, kept as a flow library
  for later blocks (`doc/flow.rst`), with release 1.2's metal-only ECO stage.
- Spare flops on the clock and reset trees at both levels, so that a
  metal-only fix adds no clock or reset branch; their cost is 59 clock
  buffers in each slice and 42 at the top, and about 1 mW (`doc/layout.rst`,
  R33). Every spare flop of both levels now meets the spare clock check.
- The top's placed WNS: +0.668 ns against the project's -0.36 ns, with the
  placement improvement bounded to 5 rows (R30, R42).
- The WNS flow figure at both levels: the clock tree stage's WNS less its
  margin stands 0.053 ns (slice) and 0.049 ns (top) from routed timing, and
  no endpoint fails only after routing. At the top this needed R40's fix of
  a clock net that the global route detoured 560 um, after which the repair
  on the global routes stopped padding the backbone inputs with hold cells
  (`doc/correlation.rst`, R40, R42).
- Clock arrival at the slices: each slice's clock pad chosen from the
  arrival at both corners, and reported per slice, corner and mode with the
  boundary slacks (`make slice-clocks-piautos_roc`, R33, R42).
- The flow's timer against sign-off: the flow times with the kit's Liberty
  less its capacitance ranges and extracts as sign-off does, and reads each
  level's worst slack within a few ps of sign-off's (`doc/correlation.rst`,
  R35, R42).
- The slice's global route enters detailed routing with no overflow (R32,
  R42).
- Sign-off: SIGNOFF PASS for the slice and the top (R42), in both modes at
  every corner, LVS of the merged filled top GDS included, with the record
  written and the release runs passed. The whole runs read the SRAMs in the
  slice, and the slice at the top, as black boxes. The kit's density rules
  run from configurations of their own (`make signoff-density`).
- Own checks that pass on release 2.0 (R42): scan shift through all 16
  chains of the top and the 3 of the slice, four-state reset simulation,
  TopMetal2 spacing, flat timing across the hierarchy in both modes, the
  spare cells, the spare clocks of both levels, the clock-path slew at every
  clock-tree pin of both levels in both modes at three corners, a stricter
  reading of the kit's antenna deck on both filled GDS (no net counted as
  protected by a diode, which sign-off does not read), the hand-off views'
  read-back, floorplan and scan targets, and every bad case.
- The top's DRC with the kit's extra rules, read flat with the slices and
  their SRAMs on the filled GDS of release 2.0: PASS, 862 rules, 9,469 s
  (R42, `make signoff-extra-rules`).
- Releases 1.1 and 1.2 are built and signed off from their own commits
  (`make release-1.1`, `make release-1.2`): SIGNOFF PASS at both levels of
  each, release 1.2's layout byte for byte equal to R29's and its ECO netlist
  proved equal to its patched RTL (R39).

Open:

- The net-delay flow figure misses at both levels: 8 of the slice's 1,000
  longest nets lie beyond 25% (mean 7.1%), and 241 of the top's (mean
  17.9%). The transition limits cut the strip's long nets, so more of the
  top's longest nets are detoured ones that the estimate reads low
  (`doc/correlation.rst`, Release 2.0).
- The top's global route enters detailed routing with 341 tracks over its
  adjusted capacity (499 at the first landing). R40 fixed four causes; what
  is left lies on the strip's gcell edges that cross a TopMetal1 stripe,
  whose rail via stacks take two to three Metal3 and Metal5 tracks, and
  half of it on edges that a backbone hop crosses, because the global
  router counts one TopMetal2 track to a gcell row and lays about 50 of
  the 128 hops along the strip, where the detailed router keeps them on
  TopMetal2 (`runs/r40_top_route_overflow_causes.rst`). The detailed router
  closes with no violation.
- The kit's density rules after fill: the global minimums of Metal2 (32.0%)
  and TopMetal2 (0%) in the slice and of Metal2, Metal3 and Metal4 (29.25%,
  33.6%, 34.5%) at the top, which are chip rules (the integration notes say
  what the chip's assembly must do), and five Metal2 windows of 800 um over
  the top's strip at 24.22% to 24.99% against 25%, which only the block's
  own fill can meet (R42; R37 had one such window).
- Fill and timing: sign-off's extraction reads no fill. The flow times the
  top with its fill drawn as ground, which costs more than floating fill,
  and then reads -0.029 ns at the slow corner in `func`, on `scan_in[14]`
  into slice 3 through a delay cell that the shift round's hold repair
  left driving 0.13 pF (+0.159 ns without fill). The chip's timing after
  fill should extract the filled GDS.
- The review of Revision B (`doc/design_review.rst`, B1) found that an idle
  link which has just lost its lock or been masked stays in the grant pool
  for 4 cycles and, with no committed words and the lowest index, can take
  a frame while other live links are idle; the frame then counts as lost.
  Release 1.1 had the same window. The fix (ranking such a link last) is an
  RTL change left to the next revision.
- The two formal mutant proofs rest on recorded assumptions (R19). The
  slice input rule runs in `make bench`, not in sign-off.

## Using the repository

The test command, which CI runs:

    make ci

It runs the testbench at both levels with coverage and mutants, the lock
filter's six hand-written mutants (`make mutants-lock_filter`), the slice's
flow through placement, equivalence of the placed netlist with the RTL,
early sign-off of both levels and the floorplan check (about 13 minutes on
15 cores). `make signoff` builds both levels to GDS with fill (about
24 minutes on 6 threads), signs off the slice and the top (about
30 minutes), runs the kit's density rules from their own configurations
(`make signoff-density`, about 35 minutes, which ends open on the density
rows of `signoff/pending`) and runs the project's own checks
(`doc/checks.rst`; the top's strict antenna reading alone takes about 32
minutes). `make handoff` writes the hand-off views of both levels
(GDS, LEF, Liberty, netlists, SPEF, SDC and a manifest) into
`build/handoff/` and reads them back; the integration notes describe them.
`make release-1.1` and `make release-1.2` check out those releases' commits
into work trees under `build/releases/` and run their own `make signoff`
(and, for release 1.2, its ECO netlist's proof, `make equiv-lock_filter`);
each ends on its own open net-delay figure, as at its release. `make
signoff-extra-rules` runs the top's DRC with the kit's extra rules alone and
flat (about two hours). `make mutant-miters` runs the formal proofs of two
surviving mutants (about 10 minutes), `make spare-count` counts the spare
cells of both levels, and `make slice-clocks-piautos_roc` reports the clock
arrival at each slice against the top's own registers. Other targets: `make
synth-link_slice`, `make place-piautos_roc`, `make fill-LEVEL`, `make
layout`, `make signoff-timing`.

The project needs the machine's `signoff` command, OpenROAD, Yosys with
SymbiYosys, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The tools that run synthesis,
placement and routing, simulation and equivalence, with their versions, are
listed in `tools/README.rst`.

Make `build/` a link to a folder outside the checkout before the first run,
so that runs start empty and large files stay out of the tree.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with Revision B |
| `tb/`, `model/` | top-level testbench and reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, shared stage scripts and the layout scripts of both levels, from floorplan to ECO, fill and GDS, kept as a library for later blocks (`doc/flow.rst`), with release 1.2's metal-only ECO stage (`flow/piautos_roc_lock_filter/`) |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, verification, floorplan, layout flow, flow library, constraints, technology set-up, own checks, review, integration notes, correlation record, release 1.2's ECO note |
| `runs/` | run table and records |
| `scripts/`, `mk/`, `tests/cases/` | own checks, their make includes and their bad inputs |
| `tools/` | tool-specific make includes and scripts |
