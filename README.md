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
flow's timer now reads as sign-off does (runs R30 to R38). Run R37, a clean
clone of commit `84cd292` (sign-off configurations of `88e91f6`), built both levels to GDS with fill and gave
SIGNOFF PASS for `link_slice` and `piautos_roc`, with the record written,
the release runs and the hand-off views. The specification also asks the
project's own checks and flow figures to pass, and some miss: the net-delay figure at both levels and the WNS figure at the top, the kit's global density minimums after fill, one of the spare-flop clock rules at the top, and a global route without overflow at the top. Each stands below and in `signoff/pending` with its figures. Releases 1.1 (`68d1c9a`) and 1.2 (`1354daf`)
are built and signed off from their own commits by `make release-1.1` and
`make release-1.2` (R39). Figures come from the runs named in the table and
in `runs/runs.rst`.

## Targets and results

The specification's limits are in `signoff/*.limits.toml`. Each figure names
the run in `runs/` that made it.

| target | limit | measured | run |
|---|---|---|---|
| cells, top's own logic + 4 slices | about 67,000 | 65,869 synthesized (36,885 + 4 x 7,246), 16 SRAMs; 65,656 in releases 1.1 and 1.2 | R37 |
| spare cells, counted apart from the line above | none set | top: 100 groups (1,200 cells, 19,777 um2, 200 flops on the clock and reset trees); each slice: 26 groups (312 cells, 5,142 um2, 52 flops on the trees) | R37 |
| `LINKS_PER_SLICE` | 3 to 5, nearest 67,000 cells | 4 | R01 |
| slice starting utilization | 50% | 50.1% | R02 |
| channels between slices | at most 40 um | 39.84 um | R02 |
| placed WNS, `link_slice` (slow, 5% OCV, 0.2 ns uncertainty) | no worse than -0.36 ns | +1.057 ns | R37 |
| placed WNS, `piautos_roc`, `core_clk` | no worse than -0.36 ns | +0.622 ns (release 1.1: -0.514 ns) | R37 |
| first-symbol latency, queues empty | at most 12 cycles | 9 | R37 |
| backbone latency | exactly 2 cycles | 2 | R37 |
| link / hit words per kcycle, 16 links | at least 3,960 / 3,900 | 4,000.0 / 3,922.0 | R37 |
| link / hit words per kcycle, 12 links | at least 2,970 / 2,920 | 3,000.0 / 2,941.5 | R37 |
| sign-off setup / hold slack, slice | 0 / 0 | +0.741 / +0.126 ns | R37 |
| sign-off setup / hold slack, top | 0 / 0 | +0.030 / +0.058 ns | R37 |
| static IR drop, slice / top (VDD, VSS) | 1.5% per rail and level (3% shared by the two levels) | 0.13%, 0.10% / 0.33%, 0.36% | R37 |
| post-CTS WNS with margin against routed WNS | within 150 ps, no endpoint failing only after route | slice 0.053 ns, none; top 0.273 ns, 3 endpoints (missed) | R37 |
| net delay, 1,000 longest nets, estimate against extraction | mean 10%, none over 25% | slice 7.1%, 8 over 25% (missed); top 17.6%, 218 over 25% (missed) | R37 |
| flat timing across the hierarchy, both modes | 0 | setup +0.030 ns, hold +0.058 ns (`func`), +3.301 / +0.058 ns (`shift`); the slice views within 0.020 ns of flat on every compared slice pin | R37 |
| clock-path slew, every clock-tree pin, each mode and corner | 0.23 ns (the constraints') | worst 0.208 ns at the top, 0.139 ns in the slice (slow); every pin within, both modes, three corners | R37 |
| spare flops against the registers near them | within 150 ps, slew under 150 ps | slice: all 52 (worst -52 ps, 78 ps); top: 194 of 200, 5 at 153 to 208 ps of slew (slow) and 1 at -153 ps (missed) | R37 |
| slices' registers against the top's own mean `core_clk` arrival | none set | +27 to +56 ps (slow), +18 to +43 ps (fast); release 1.1: +52 to +122, +37 to +95 | R37 |
| flow timer against sign-off, setup slow / hold fast | none set | slice +0.745 / +0.127 against +0.741 / +0.126 ns; top +0.030 / +0.058 against +0.030 / +0.058 ns | R37 |
| global route entering detailed routing, over the adjusted capacity | 0 (the project's) | slice 0; top 351 tracks (missed) | R37 |
| density after fill, the kit's global rules, slice / top | Metal1 to Metal5 at least 35%, TopMetal1 and TopMetal2 at least 25% | slice: Metal2 32.0%, TopMetal2 0% (the top draws it), the others met; top: Metal2 29.5%, Metal3 33.0%, Metal4 34.7% and one Metal2 800 um window at 24.8%, the others met (missed) | R37 |
| mutants caught, top / slice | 85% and 70% control | 28 of 30 and 17 of 20 / 30 of 30 and 19 of 20; the 6 filter mutants all caught | R37 |
| line / branch coverage, top / slice | 90% | 99.9% / 98.4%, 99.68% / 97.0% | R37 |

Power on the workload at the typical corner is 20.3 mW per slice and 128.3 mW for the top with its slices (R37).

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
  0.23 ns on clock paths (`doc/constraints.rst`), technology set-up,
  synthesis, floorplan, power grid, pins, scan, placement, clock trees,
  routing, ECOs, metal fill and GDS of both levels, kept as a flow library
  for later blocks (`doc/flow.rst`), with release 1.2's metal-only ECO stage.
- Spare flops on the clock and reset trees at both levels, so that a
  metal-only fix adds no clock or reset branch; their cost is 59 clock
  buffers in each slice and 42 at the top, and about 1 mW (`doc/layout.rst`,
  R33).
- The top's placed WNS: +0.622 ns against the project's -0.36 ns, with the
  placement improvement bounded to 5 rows (R30).
- Clock arrival at the slices: each slice's clock pad chosen from the
  arrival at both corners, and reported per slice, corner and mode with the
  boundary slacks (`make slice-clocks-piautos_roc`, R33, R37).
- The flow's timer against sign-off: the flow times with the kit's Liberty
  less its capacitance ranges and extracts as sign-off does, and reads each
  level's worst slack within a few ps of sign-off's (`doc/correlation.rst`,
  R35, R37).
- The slice's global route enters detailed routing with no overflow (R32,
  R37).
- Sign-off: SIGNOFF PASS for the slice and the top (R37), in both modes at
  every corner, LVS of the merged filled top GDS included, with the record
  written and the release runs passed. The whole runs read the SRAMs in the
  slice, and the slice at the top, as black boxes. The kit's density rules
  run from configurations of their own (`make signoff-density`).
- Own checks that pass on release 2.0 (R37): scan shift through all 16
  chains of the top and the 3 of the slice, four-state reset simulation,
  TopMetal2 spacing, flat timing across the hierarchy in both modes, the
  spare cells, the spare clocks of the slice, the clock-path slew at every
  clock-tree pin of both levels in both modes at three corners, the
  hand-off views' read-back, floorplan and scan targets, and every bad case.
- Releases 1.1 and 1.2 are built and signed off from their own commits
  (`make release-1.1`, `make release-1.2`): SIGNOFF PASS at both levels of
  each, release 1.2's layout byte for byte equal to R29's and its ECO netlist
  proved equal to its patched RTL (R39).

Open:

- The net-delay flow figure misses at both levels: 8 of the slice's 1,000
  longest nets lie beyond 25% (mean 7.1%), and 218 of the top's (mean
  17.6%). The transition limits cut the strip's long nets, so more of the
  top's longest nets are detoured ones that the estimate reads low
  (`doc/correlation.rst`, Release 2.0).
- The WNS flow figure misses at the top: gap 0.273 ns against 0.150 ns,
  and three backbone input registers fail only after routing (-0.022 ns,
  +0.030 ns after the ECO rounds and in sign-off). Their paths took hold
  delay cells where the global route read their clock 1 ns late. The slice
  holds the figure (0.053 ns). Release 1.1 held it at both levels.
- The top's global route enters detailed routing with 351 tracks over its
  adjusted capacity: the strip's horizontal tracks at the allocator's edge,
  crossed by the broadcast and counter nets, and the backbone hops that the
  global router takes off TopMetal2 (R31). The detailed router closes with
  no violation.
- The spare clock check at the top: 5 of 200 spare flops see 153 to 208 ps
  of clock-pin slew at the slow corner against the check's own 150 ps (the
  constraints' clock-path limit is 0.23 ns, which every pin meets), and one
  arrives 153 ps before its neighbours' mean against 150 ps.
- The kit's global density minimums after fill: Metal2 32.0% and TopMetal2
  0% in the slice, and Metal2, Metal3 and Metal4 (29.5%, 33.0%,
  34.7%) and one Metal2 window (24.8%) at the top. They are chip rules; the integration notes
  say what the chip's assembly must do. Sign-off's extraction reads no fill;
  the flow times the top with the fill drawn as ground at +0.013 ns.
- The top's setup slack is thin (+0.030 ns on `backbone_in`).
- The review of Revision B (`doc/design_review.rst`, B1) found that an idle
  link which has just lost its lock or been masked stays in the grant pool
  for 4 cycles and, with no committed words and the lowest index, can take
  a frame while other live links are idle; the frame then counts as lost.
  Release 1.1 had the same window. The fix (ranking such a link last) is an
  RTL change left to the next revision.
- The top's DRC with the kit's extra rules was not run on release 2.0
  (over two hours flat); the slice's whole sign-off ran them.
- The two formal mutant proofs rest on recorded assumptions (R19). The
  slice input rule runs in `make bench`, not in sign-off.

## Using the repository

The test command, which CI runs:

    make ci

It runs the testbench at both levels with coverage and mutants, the lock
filter's six hand-written mutants (`make mutants-lock_filter`), the slice's
flow through placement, equivalence of the placed netlist with the RTL,
early sign-off of both levels and the floorplan check (about 15 minutes on
15 cores). `make signoff` builds both levels to GDS with fill (about
22 minutes on 6 threads), signs off the slice and the top (about
35 minutes), runs the kit's density rules from their own configurations
(`make signoff-density`, about 35 minutes, which ends open on the density
rows of `signoff/pending`) and runs the project's own checks
(`doc/checks.rst`). `make handoff` writes the hand-off views of both levels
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
