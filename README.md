# Piautos-ROC

Piautos-ROC is the readout concentrator of one segment of a stitched monolithic
sensor. It takes the hit streams of 16 column regions, assigns each frame to
the live serial link with the fewest queued words, and sends it framed with a
CRC-16 and 8b/10b coded, one 10-bit symbol per link and cycle, on 16 links.
It is built in IHP SG13G2 at 140 MHz as a top level, `piautos_roc`, with four
hardened copies of the partition `link_slice`, each holding four links and
their queue SRAMs.

![Routed top level: the strip of the top's own logic over the four slices](doc/images/piautos_roc_routed.png)

**Release 1.0. Status: not signed off.** Both levels pass the sign-off
command: a clean clone of commit `c9b636a` rebuilt both levels to GDS, gave
SIGNOFF PASS for `link_slice` and for `piautos_roc` against the recorded
figures, built and read back the hand-off views, and passed the release runs
of both levels (run R17, with the figures of R16). The specification also
asks the project's own checks to pass, and one of them, the net-delay flow
figure, misses at both levels on its second bound (nets beyond 25%) after
the attempts recorded in runs R06 to R14. It stands in `signoff/pending`
with its figures. Figures come from the commits named in `runs/runs.rst`.

## Targets and results

The specification's limits are in `signoff/*.limits.toml`. Each figure names
the run in `runs/` that made it.

| target | limit | measured | run |
|---|---|---|---|
| cells, top's own logic + 4 slices | about 67,000 | 65,656 (36,672 + 4 x 7,246), 16 SRAMs | R16 |
| `LINKS_PER_SLICE` | 3 to 5, nearest 67,000 cells | 4 | R01 |
| slice starting utilization | 50% | 50.1% | R02 |
| channels between slices | at most 40 um | 39.84 um | R02 |
| placed WNS, `link_slice` (slow, 5% OCV, 0.2 ns uncertainty) | no worse than -0.36 ns | +1.044 ns | R16 |
| placed WNS, `piautos_roc`, `core_clk` | no worse than -0.36 ns | +0.361 ns | R16 |
| first-symbol latency, queues empty | at most 12 cycles | 9 | R16 |
| backbone latency | exactly 2 cycles | 2 | R16 |
| link / hit words per kcycle, 16 links | at least 3,960 / 3,900 | 4,000.0 / 3,922.0 | R16 |
| link / hit words per kcycle, 12 links | at least 2,970 / 2,920 | 3,000.0 / 2,941.5 | R16 |
| sign-off setup / hold slack, slice | 0 / 0 | +0.775 / +0.130 ns | R16 |
| sign-off setup / hold slack, top | 0 / 0 | +0.145 / +0.076 ns | R16 |
| static IR drop, slice / top (VDD, VSS) | 1.5% per rail and level (3% shared by the two levels) | 0.07%, 0.07% / 0.32%, 0.35% | R16 |
| post-CTS WNS with margin against routed WNS | within 150 ps, no endpoint failing only after route | slice 0.132 ns, top 0.016 ns, none | R16 |
| net delay, 1,000 longest nets, estimate against extraction | mean 10%, none over 25% | slice 7.1%, 11 over 25%; top 9.9%, 63 over 25% (missed) | R16 |
| flat timing across the hierarchy, both modes | 0 | setup +0.065 ns, hold +0.005 ns (func) | R16 |
| mutants caught, top / slice | 85% and 70% control | 27 of 30 and 17 of 20 / 30 of 30 and 19 of 20; 5 of the 7 survivors proved equal | R16, R15 |
| line / branch coverage, top / slice | 90% | 99.85% / 98.4%, 99.68% / 97.0% | R16 |

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface and register map
  (`doc/interface.rst`), design review (`doc/design_review.rst`).
- RTL of both levels, frozen at commit `842a4f4` with the derived outline
  (`doc/plan.rst`, RTL freeze), which the locked limits now hold as goals.
- Reference model and testbench (`doc/verification.rst`): 12 runs pass at
  both levels, with coverage and mutants. Five of the seven surviving
  mutants are proved equal to the RTL by the equivalence checker (R15).
- Constraints by mode, technology set-up, synthesis, floorplan, power grid,
  pins, scan insertion and stitching, placement, clock trees, routing, ECOs
  and GDS of both levels, and the flow kept as a library for later blocks
  (`doc/flow.rst`).
- Sign-off: SIGNOFF PASS at both levels (R16), in both modes at every
  corner, LVS of the merged top GDS included, with the record written. The
  top's whole run leaves out the kit's extra DRC rules (`[decks]
  extra_rules = false`, as a release of over 10,000 cells does); a DRC-only
  run with them (`make signoff-extra-rules`) passed on R12's GDS; the same
  run on R16's GDS is listed under Open.
- Own checks that pass on the final layouts (R16): scan shift through all
  16 chains of the top and the 3 of the slice, in the simulator from an
  unknown start, four-state reset simulation, TopMetal2 spacing (TM2.bR) on
  both GDS files, flat timing across the hierarchy in both modes, the WNS
  flow figure at both levels, floorplan and scan targets, the hand-off
  views' read-back, and every bad case.
- Hand-off: `make handoff` builds the views of both levels with a manifest
  and reads them back; integration notes (`doc/integration.rst`) and the
  correlation record (`doc/correlation.rst`).

Open:

- The net-delay flow figure misses at both levels on its second bound, and
  stands in `signoff/pending`. In the slice 11 of the 1,000 longest nets lie
  beyond 25% (mean 7.1%), nearly all wires with no neighbour along an SRAM
  halo or on Metal5, which one per-um value prices too high (R13, eight
  attempts). At the top the mean is 9.9%, inside its bound, with 63 nets
  beyond 25% (R16). R14 found the cause of R12's 20.8% and 324 nets in the
  routing: logic packed east of the centre, the margins beside the slices
  filled by the placer, and wires that the strip's density couples more
  than the slice's. Closing the margins, spreading the strip and the top's
  own wire values took the figure there. What is left are detoured
  single-load nets, estimated low, and straight nets with few neighbours,
  estimated high.
- No global route of the top is free of overflow before detailed routing
  (240 to 1,067 tracks over the adjusted capacity in R14, on edges that
  still have free tracks). The router closes with no violations.
- Two surviving mutants have no proof: a lost reset of the committed-word
  delay line, and a change to the slice's boundary FIFO that differs at the
  slice's own ports and that the top's allocator should keep from the top's
  ports (R15, Verification, section Mutants).
- Flat timing of the top holds hold at the fast corner by 5 ps only (R16),
  on a path that the view-based sign-off does not see.
- The top's DRC with the kit's extra rules has no verdict on the release
  GDS yet: the DRC-only run on R16's GDS had not ended when the release
  landed (two hours, against 46 minutes on R12's GDS).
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
kit's extra rules alone, which takes hours. Other targets: `make synth-link_slice`,
`make place-piautos_roc`, `make layout`, `make signoff-timing`,
`make signoff`.

The project needs the machine's `signoff` command, OpenROAD, Yosys, Verilator,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The tools that run synthesis,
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
