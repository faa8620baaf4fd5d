# Piautos-ROC

Piautos-ROC is the readout concentrator of one segment of a stitched monolithic
sensor. It takes the hit streams of 16 column regions, assigns each frame to
the live serial link with the fewest queued words, and sends it framed with a
CRC-16 and 8b/10b coded, one 10-bit symbol per link and cycle, on 16 links.
It is built in IHP SG13G2 at 140 MHz as a top level, `piautos_roc`, with four
hardened copies of the partition `link_slice`, each holding four links and
their queue SRAMs.

![Routed top level: the strip of the top's own logic over the four slices](doc/images/piautos_roc_routed.png)

**Release 2.2. Status: not signed off.** Release 2.2 mends two faults of
release 2.1's top-level RTL and adds no feature. A rule-3 release could
fall on a reserved region that took its start at the same edge, so it freed
nothing and a later start found no link and its frame was lost; the
release now falls only on regions that take no start (`doc/plan.rst`,
Admission and ready). A core reset cleared the snapshot bank under an APB
counter read, which could return a mix of old and cleared bits marked good;
the bank and the command handshake now follow the APB reset alone, and a
counter read around a core reset returns the last snapshot (`doc/plan.rst`,
Resets; `doc/interface.rst`, Where requests meet). The RTL is frozen at
`04b4312`. The top is laid out anew with release 2.1's outline, pin order
and supply straps; the release decision takes every region's start flag
late in the cycle, so the far regions' flags ride free TopMetal2 tracks to
it (`doc/floorplan.rst`). The slice's DEF and netlist are
byte-equal to release 2.1's. Run R46 built both levels to GDS with fill
from a clean clone of `5041bb0` and gave SIGNOFF PASS for `link_slice` and
`piautos_roc` with `make signoff`, after the record was written, and run
R47 ran the top's extra-rules DRC, release 2.0's rebuild, the frozen
comparison and the hand-off views on that layout. The
specification also asks the project's own checks and flow figures to pass,
and some miss: the net-delay figure at both levels, the top's WNS figure
(by 7 ps), the kit's global density minimums after fill, and a global route
without overflow at the top. Each stands below and in `signoff/pending` with its figures. The top's
DRC with the kit's extra rules passes on release 2.2's filled GDS (R47). Releases 1.1
(`68d1c9a`), 1.2 (`1354daf`) and 2.0 (`812b08a`) are built and signed off
from their own commits by `make release-1.1`, `make release-1.2` and `make
release-2.0` (R39, R44); release 2.1 is commit `617dda2`. Figures come from
the runs named in the table and in `runs/runs.rst`.

## Targets and results

The specification's limits are in `signoff/*.limits.toml`. Each figure names
the run in `runs/` that made it. The slice is release 2.0's, so its figures
are those of R42 and R44, read again in R45 and R46.

| target | limit | measured | run |
|---|---|---|---|
| cells, top's own logic + 4 slices | about 67,000 | 68,560 synthesized (39,576 + 4 x 7,246), 16 SRAMs; 66,082 in release 2.1 | R46 |
| spare cells, counted apart from the line above | none set | top: 100 groups (1,200 cells, 200 flops on the clock and reset trees, 13 of them behind 8 clock buffers of their own); each slice: 26 groups (312 cells, 52 flops on the trees); none in use at either level | R46 |
| `LINKS_PER_SLICE` | 3 to 5, nearest 67,000 cells | 4 | R01 |
| slice starting utilization | 50% | 50.1% | R02 |
| channels between slices | at most 40 um | 39.84 um | R02 |
| placed WNS, `link_slice` (slow, 5% OCV, 0.2 ns uncertainty) | no worse than -0.36 ns | +1.057 ns | R45 |
| placed WNS, `piautos_roc`, `core_clk` | no worse than -0.36 ns | -0.019 ns (release 2.1: +0.630 ns) | R46 |
| first-symbol latency, queues empty | at most 12 cycles | 9 | R46 |
| backbone latency | exactly 2 cycles | 2 | R46 |
| link / hit words per kcycle, 16 links | at least 3,960 / 3,900 | 4,000.0 / 3,922.0 | R46 |
| link / hit words per kcycle, 12 links | at least 2,970 / 2,920 | 3,000.0 / 2,941.5 | R46 |
| sign-off setup / hold slack, slice | 0 / 0 | +0.741 / +0.126 ns | R46 |
| sign-off setup / hold slack, top | 0 / 0 | +0.039 / +0.052 ns (release 2.1: +0.334 / +0.061 ns) | R46 |
| static IR drop, slice / top (VDD, VSS) | 1.5% per rail and level (3% shared by the two levels) | 0.13%, 0.10% / 0.33%, 0.36% | R46 |
| post-CTS WNS with margin against routed WNS | within 150 ps, no endpoint failing only after route | slice 0.053 ns, none; top 0.157 ns (missed by 7 ps: the routed WNS is better than the post-CTS one less its 0.100 ns margin), none | R46 |
| net delay, 1,000 longest nets, estimate against extraction | mean 10%, none over 25% | slice 7.1%, 8 over 25% (missed); top 14.4%, 133 over 25% (missed; release 2.1: 15.5%, 177) | R46 |
| flat timing across the hierarchy, both modes | 0 | setup +0.039 ns, hold +0.051 ns (`func`), +3.185 / +0.051 ns (`shift`); the slice views within 0.020 ns of flat on every compared slice pin | R46 |
| clock-path slew, every clock-tree pin, each mode and corner | 0.23 ns (the constraints') | worst 0.210 ns at the top, 0.139 ns in the slice (slow); every pin within, both modes, three corners | R46 |
| spare flops against the registers near them | within 150 ps, slew at most 150 ps | slice: all 52 (worst -52 ps, 78 ps); top: all 200 (worst -132 ps, 127 ps; release 2.1: -107 ps, 141 ps) | R46 |
| slices' registers against the top's own mean `core_clk` arrival | none set | -30 to +44 ps (slow), -41 to +43 ps (fast); release 2.1: -28 to +33, -16 to +50 | R46 |
| flow timer against sign-off, setup slow / hold fast | none set | slice +0.745 / +0.127 against +0.741 / +0.126 ns (R45); top +0.039 / +0.051 against +0.039 / +0.052 ns | R46 |
| global route entering detailed routing, over the adjusted capacity | 0 (the project's) | slice 0 (R45); top 435 tracks (missed; release 2.1: 412) | R46 |
| density after fill, the kit's global rules, slice / top | Metal1 to Metal5 at least 35%, TopMetal1 and TopMetal2 at least 25% | slice: Metal2 32.0%, TopMetal2 0% (the top draws it), the others met; top: Metal2 30.16%, Metal3 33.64%, Metal4 34.42%, the others met (missed; chip rules, counting the SRAMs' own metal; release 2.1: 30.14%, 33.61%, 34.56%) | R46 |
| density after fill, the kit's 800 um windows | Metal2 with fill at least 25% | met at both levels: the kit's deck finds no window under 25% (R46; release 2.1's lowest top window 25.79% by our count, R45) | R46 |
| mutants caught, top / slice | 85% and 70% control | 28 of 30 (26 by the 12 runs alone) and 18 of 20 / 30 of 30 and 19 of 20; the 6 lock filter and 10 Revision C mutants all caught | R46, R47 |
| line / branch coverage, top / slice | 90% | 99.9% / 98.4%, 99.68% / 97.0% | R46 |

Power on the workload at the typical corner is 20.3 mW per slice and 128.4 mW for the top with its slices (release 2.1: 128.4 mW) (R46).

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`, with Revisions B and C and the RTL freeze
  of release 2.2), interface and register map (`doc/interface.rst`), design
  review with a round on Revision C (`doc/design_review.rst`, C1 to C7). The
  plan and interface now state what the RTL does where they were wrong or
  silent: committed words of cycle t-1, APB transfers in the first two
  cycles after `apb_rst_n`, any settings write starting a transfer, when a
  word counts as waiting, which starts hold ready low, what a rule-5 ready
  and a stray word do to a reservation, where the round-robin pointer moves,
  which link holds a region back, the unlisted register bits, CONTROL's
  empty and merged writes, a command in flight at an APB reset (applied
  once the core has taken it), the APB reset's synchronizer on `core_clk`,
  and payload ready in the cycle a reserved region takes its start.
- RTL of both levels, frozen at commit `04b4312`. Rule 3's releases fall
  only on regions that take no start, through a threshold network per
  region and a release register in the admission unit. The snapshot bank and
  the command handshake follow the APB reset alone, and the counters take a
  core reset that asserts at a clock edge. The slice does not change.
- The two faults of release 2.1, each with a directed test that fails on
  `41ecd07` and passes on release 2.2 (`doc/verification.rst`, Releases and
  counter reads): `test=release_taken` (the three-region case cycle by
  cycle, chains of 16 reserved regions with a lock fall or a mask write, and
  every region with takers behind it) and `test=counter_reset_read` (reads
  in every APB cycle around core resets of 8 and 30 cycles, both command
  parities, a command during a core reset, an APB reset, and a snapshot
  swept across the reset's fall). Both run as extra benches of sign-off.
- Reference model and testbench: the 12 runs and the lock filter, Revision
  C, release and counter read tests pass at both levels; the six lock
  filter mutants and ten hand-written mutants of Revision C are each
  caught, in CI. Sign-off's draw found two survivors in the new logic, and
  groups of the two new tests now catch both (`doc/verification.rst`).
- Constraints by mode with transition limits of 1.0 ns on signal nets and
  0.23 ns on clock paths (`doc/constraints.rst`), technology set-up,
  synthesis, floorplan, power grid, pins, scan, placement, clock trees,
  routing, ECOs, metal fill and GDS of both levels, kept as a flow library
  for later blocks (`doc/flow.rst`).
- The start flags' timing: the far regions' flags ride free TopMetal2
  tracks to the release logic (`doc/floorplan.rst`); the top signs off at
  +0.039 ns of setup, where release 2.1's flow on release 2.2's RTL read
  -0.50 ns on the global routes (R46).
- Sign-off: SIGNOFF PASS for the slice and the top (R46), in both modes at
  every corner, LVS of the merged filled top GDS included, with the record
  written. The whole runs read the SRAMs in the slice, and the slice at the
  top, as black boxes. The kit's density rules run from configurations of
  their own (`make signoff-density`).
- Equivalence from RTL to layout in `make signoff`: the equivalence checker
  proves each level's synthesized netlist equal to its RTL, and sign-off
  proves the final netlist equal to the synthesized one and to the RTL.
- Own checks that pass on release 2.2 (R46): scan shift through all chains,
  four-state reset simulation, TopMetal2 spacing, flat timing across the
  hierarchy in both modes with the views' agreement, the spare cells with
  none in use, the spare clocks of both levels, the clock-path slew at every
  clock-tree pin, the stricter reading of the kit's antenna deck on both
  filled GDS, the synthesized netlists' equivalence proofs, and every bad
  case.
- Releases 1.1, 1.2 and 2.0 are built and signed off from their own
  commits; release 2.0's rebuild is byte for byte R42's (R44), and signs off
  again in R47.
- On release 2.2's layout (R47): the top's DRC with the kit's extra rules
  passes flat on the filled GDS (`make signoff-extra-rules`, no marker in
  its nine parts, 12,732 s), the frozen comparison with release 2.0's
  top passes (ports, pin shapes, pin order, outline), the hand-off views of
  both levels are written and read back (the slice's unchanged from release
  2.0, the top's all changed), the three formal mutant miters pass, and the
  integration notes give the top's figures of R46.
- Review finding C1: `test=leave_eligible` runs a leaving link with a full
  boundary FIFO, in its hold-off, and leaving while receiving, each beside a
  proper window link, and catches three new rank mutants that drop one term
  for window links (`doc/verification.rst`, Leaving links without room). Release 1.2's
  metal-only ECO stage (`flow/piautos_roc_lock_filter/`) and release 2.1's
  spare-reach count (`scripts/eco_spare_reach.py`) stay in the tree outside
  the build and CI; they run at commits `1354daf` (`make release-1.2`) and
  `caf9caf` (R43) respectively.

Open:

- The net-delay flow figure misses at both levels: 8 of the slice's 1,000
  longest nets lie beyond 25% (mean 7.1%), and 133 of the top's (mean
  14.4%; release 2.1: 177 and 15.5%). The transition limits cut the strip's
  long nets, so more of the top's longest nets are detoured ones that the
  estimate reads low (`doc/correlation.rst`).
- The top's WNS flow figure misses by 7 ps: the post-CTS WNS less its
  0.100 ns margin reads -0.044 ns and the routed WNS +0.112 ns, a gap of
  0.157 ns against 0.150 ns, with no endpoint failing only after routing.
  The routed WNS is better than the post-CTS one, so the margin overstates
  the loss on this layout (release 2.1: 0.047 ns).
- The top's global route enters detailed routing with 435 tracks over its
  adjusted capacity (release 2.1: 412), on the strip's gcell edges that
  cross a TopMetal1 stripe and those that backbone hops cross, as R40
  found (`runs/r40_top_route_overflow_causes.rst`). The figure moves by a
  factor of up to three between layouts of one floorplan. The detailed
  router closes with no violation.
- The kit's global density minimums after fill: Metal2 (32.0%) and
  TopMetal2 (0%) in the slice, and Metal2, Metal3 and Metal4 (30.16%,
  33.64%, 34.42%) at the top, counting the SRAM macros' own metal (R46).
  They are chip rules: the SRAMs keep Metal1 to Metal4 free of fill and the
  strip's Metal2 is taken by routing and pin access, and the integration
  notes say what the chip's assembly must do.
- The top's sign-off setup slack is +0.039 ns, against +0.334 ns in release
  2.1. The worst check is the recovery of the snapshot bank's registers
  from the APB reset synchronized into `core_clk`, which release 2.2 adds;
  the worst data path in `core_clk` has +0.099 ns (R46).
- With its fill drawn as ground wires, the worst case that floating fill
  cannot exceed, the top reads -0.048 ns of setup on thirteen of the same
  recovery checks (release 2.1: +0.280 ns; release 2.0: -0.029 ns). Sign-off
  and the hand-off SPEF see no fill, so the chip's own extraction of the
  filled GDS must confirm these checks (integration notes, Metal fill and
  density).
- `test=leave_eligible` (review finding C1) is not one of sign-off's extra
  benches, so sign-off's coverage and mutant draw leave it out. Frame room
  for a leaving link has no test and no mutant, since it cannot be seen at
  the ports. The window-grant count of its cases was never seen to fail
  alone, because an earlier check of each case fails first.
- The two formal mutant proofs rest on recorded assumptions (R19). The
  slice input rule runs in `make bench`, not in sign-off, and on the 12
  runs only. The `counter_reset_read` group that sweeps a snapshot across a
  core reset's fall rests on one step, and its range is set for the 140 MHz
  and 20 MHz clocks.

## Using the repository

The test command, which CI runs:

    make ci

It runs the testbench at both levels with coverage and mutants, the lock
filter's six and Revision C's ten hand-written mutants (`make
mutants-lock_filter`, `make mutants-rank`), the slice's flow through
placement, equivalence of the placed netlist with the RTL, early sign-off of
both levels and the floorplan check (about 30 minutes on 15 cores). `make signoff`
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
hand-off views, against which `make handoff` marks each view of this release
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
