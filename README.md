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
command: a clean clone of commit `284ecbd` rebuilt both levels to GDS, gave
SIGNOFF PASS for `link_slice` and for `piautos_roc` with the record written,
built and read back the hand-off views, and passed the release runs of both
levels (run R24). The top's DRC with the kit's extra rules, read flat with the
slice and its SRAMs, passed on the same layout. The specification also asks the
project's own checks to pass. Three of them miss, and stand in
`signoff/pending` with their figures: the net-delay flow figure at both
levels on its second bound (nets beyond 25%), after the attempts recorded in
runs R06 to R14, R21 and R22; the WNS flow figure at the top, by 35 ps; and
the agreement of the slice views with flat timing on one scan input of the
slice. Release 1.0 is commit `c7e8a9a`. Figures come from the commits named
in `runs/runs.rst`.

## Targets and results

The specification's limits are in `signoff/*.limits.toml`. Each figure names
the run in `runs/` that made it.

| target | limit | measured | run |
|---|---|---|---|
| cells, top's own logic + 4 slices | about 67,000 | 65,656 (36,672 + 4 x 7,246), 16 SRAMs | R24 |
| spare cells, counted apart from the line above | none set | 2,436: 99 groups (1,188 cells, 19,579 um2) at the top, 26 groups (312 cells, 5,142 um2) in each slice | R24 |
| `LINKS_PER_SLICE` | 3 to 5, nearest 67,000 cells | 4 | R01 |
| slice starting utilization | 50% | 50.1% | R02 |
| channels between slices | at most 40 um | 39.84 um | R02 |
| placed WNS, `link_slice` (slow, 5% OCV, 0.2 ns uncertainty) | no worse than -0.36 ns | +0.909 ns | R24 |
| placed WNS, `piautos_roc`, `core_clk` | no worse than -0.36 ns | +0.274 ns | R24 |
| first-symbol latency, queues empty | at most 12 cycles | 9 | R24 |
| backbone latency | exactly 2 cycles | 2 | R24 |
| link / hit words per kcycle, 16 links | at least 3,960 / 3,900 | 4,000.0 / 3,922.0 | R24 |
| link / hit words per kcycle, 12 links | at least 2,970 / 2,920 | 3,000.0 / 2,941.5 | R24 |
| sign-off setup / hold slack, slice | 0 / 0 | +0.632 / +0.151 ns | R24 |
| sign-off setup / hold slack, top | 0 / 0 | +0.323 / +0.064 ns | R24 |
| static IR drop, slice / top (VDD, VSS) | 1.5% per rail and level (3% shared by the two levels) | 0.07%, 0.05% / 0.33%, 0.36% | R24 |
| post-CTS WNS with margin against routed WNS | within 150 ps, no endpoint failing only after route | slice 0.137 ns; top 0.185 ns (missed); none | R24 |
| net delay, 1,000 longest nets, estimate against extraction | mean 10%, none over 25% | slice 8.8%, 11 over 25%; top 9.7%, 47 over 25% (missed) | R24 |
| flat timing across the hierarchy, both modes | 0 | setup +0.121 ns, hold +0.053 ns; the slice views within 0.020 ns of flat but on `scan_in[2]` in shift mode, up to 0.133 ns (missed) | R24 |
| mutants caught, top / slice | 85% and 70% control | 27 of 30 and 17 of 20 / 30 of 30 and 19 of 20; all 7 survivors proved equal to the RTL | R24, R15, R19 |
| line / branch coverage, top / slice | 90% | 99.85% / 98.4%, 99.68% / 97.0% | R24 |

Power on the workload at the typical corner is 20.5 mW per slice and
127.7 mW for the top with its slices (R24).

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
  by formal proofs under recorded assumptions (R19, again in R24). The rule
  that the top's allocator keeps on every slice's inputs is in the interface
  and is checked by the testbench on every slice (`make check-slice-input`).
- Constraints by mode, technology set-up, synthesis, floorplan, power grid,
  pins, scan insertion and stitching, placement, clock trees, routing, ECOs
  and GDS of both levels, and the flow kept as a library for later blocks
  (`doc/flow.rst`). New in 1.1: spare-cell groups in the base layers of
  both levels for metal-only fixes (R20), the top's queue-count registers
  fenced above their slices with a planned reset tree, the slice's wire
  estimate at the layers' own values, the constraints read behind the
  extracted wires in every ECO round (R18, R22), and the slice's SRAM pairs
  2.52 um apart (R23).
- Sign-off: SIGNOFF PASS at both levels (R24), in both modes at every
  corner, LVS of the merged top GDS included, with the record written. The
  whole runs read the SRAMs in the slice, and the slice at the top, as black
  boxes, and the top's whole run leaves out the kit's extra DRC rules
  (`[decks] extra_rules = false`, as a release of over 10,000 cells does).
  The top's DRC with the extra rules, run flat in a build without the
  slice's sign-off (`make signoff-extra-rules`), found the abutting SRAM
  pairs of release 1.0 and 1.1's first layout (R23), and passed on the
  released layout in 6,219 s (R24).
- Own checks that pass on the final layouts (R24): scan shift through all
  16 chains of the top and the 3 of the slice, in the simulator from an
  unknown start, four-state reset simulation, TopMetal2 spacing (TM2.bR) on
  both GDS files, flat timing across the hierarchy in both modes, the WNS
  flow figure of the slice, floorplan and scan targets, the spare cells, the
  hand-off views' read-back, and every bad case.
- Hand-off: `make handoff` builds the views of both levels with a manifest
  and reads them back; integration notes (`doc/integration.rst`) and the
  correlation record (`doc/correlation.rst`).

Open:

- The net-delay flow figure misses at both levels on its second bound, and
  stands in `signoff/pending`: 11 of the slice's 1,000 longest nets lie
  beyond 25% (mean 8.8%) and 47 of the top's (mean 9.7%). Across the
  layouts of R22 to R24 the slice's count ran from 6 to 11 and the top's
  from 44 to 91 with the layout alone. The fenced queue-count registers and
  the slice's own wire values took their kinds of nets out of the misses.
  What is left are straight nets with few cuts and neighbours, read high,
  and broadcast bits into the slices that the router detours up to the top
  of the crowded strip, read low. Repeaters on long nets, the global-route
  capacity taken from the routed usage and estimates from the global routes
  were tried and not adopted (R21, R22).
- The WNS flow figure misses at the top by 35 ps (0.185 ns against 0.150 ns,
  R24): the clock tree stage read 0.325 ns and the routed top 0.040 ns. On
  the adopted flow's three layouts the loss from the tree to the routed top
  ran from -0.045 to +0.285 ns, which no one stage margin holds within the
  bound. It was met in release 1.0 and on 1.1's first layout (R23).
- In shift mode the slice views read the hold of `scan_in[2]` of three
  slices 45 to 133 ps better than flat timing (the check allows 20 ps),
  because a view lumps the slice's long wire behind that pin into the pin's
  capacitance. Flat hold itself passes at +0.053 ns. An integrator timing
  with the views must keep that margin on the slices' scan inputs.
- No global route of the top is free of overflow before detailed routing
  (1,897 tracks over the adjusted capacity, R24). The detailed router uses
  up to 89% of Metal3's tracks where the global route allows 50%,
  and closes with no violations, so the overflow is the adjustment's. The
  adjustment taken from the routed usage removes most of it, but then the
  net-delay figure misses its mean bound, so it is not used (R22).
- The slices' registers receive `core_clk` 58 to 93 ps after the top's own
  at the slow corner (32 to 65 ps at the fast corner, R24), because the clock pad in front of each slice
  was sized on an earlier layout (R18, R23). Sign-off and flat timing pass
  with it.
- The flow's own timer reads the top's longest paths slower than sign-off
  does (on R23's layout +0.141 against +0.522 ns): about 0.05 ns from the
  flow's extraction, the rest from its delay calculation.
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
