# Piautos-ROC

Piautos-ROC is the readout concentrator of one segment of a stitched monolithic
sensor. It takes the hit streams of 16 column regions, assigns each frame to
the live serial link with the fewest queued words, and sends it framed with a
CRC-16 and 8b/10b coded, one 10-bit symbol per link and cycle, on 16 links.
It is built in IHP SG13G2 at 140 MHz as a top level, `piautos_roc`, with four
hardened copies of the partition `link_slice`, each holding four links and
their queue SRAMs.

![Routed top level: the strip of the top's own logic over the four slices](doc/images/piautos_roc_routed.png)

**Status: not signed off.** The partition `link_slice` is signed off
(SIGNOFF PASS, run R07). The top level `piautos_roc` is routed to GDS and has
been through one whole sign-off run (R08), which is open: a 4 ps hold miss in
shift mode and an LVS fault of the GDS merge, fixed since and waiting for the
next run, stand in `signoff/pending` with the misses of the project's own
checks. Figures below come from the commits named in `runs/runs.rst`.

## Targets and results

The specification's limits are in `signoff/*.limits.toml`. Each figure names
the run in `runs/` that made it.

| target | limit | measured | run |
|---|---|---|---|
| cells, top's own logic + 4 slices | about 67,000 | 66,263 (37,083 + 4 x 7,295), 16 SRAMs | R01 |
| `LINKS_PER_SLICE` | 3 to 5, nearest 67,000 cells | 4 | R01 |
| slice starting utilization | 50% | 50.1% | R02 |
| channels between slices | at most 40 um | 39.84 um | R02 |
| placed WNS, `link_slice` (slow, 5% OCV, 0.2 ns uncertainty) | no worse than -0.36 ns | +0.886 ns | R02 |
| placed WNS, `piautos_roc`, `core_clk` | no worse than -0.36 ns | +0.42 ns (R02); -0.525 ns with the intake fences of R08 | R02, R08 |
| first-symbol latency, queues empty | at most 12 cycles | 9 | R05 |
| backbone latency | exactly 2 cycles | 2 | R05 |
| link / hit words per kcycle, 16 links | at least 3,960 / 3,900 | 4,000.0 / 3,922.0 | R05 |
| link / hit words per kcycle, 12 links | at least 2,970 / 2,920 | 3,000.0 / 2,941.5 | R05 |
| sign-off setup / hold slack, slice | 0 / 0 | +0.811 / +0.133 ns | R07 |
| sign-off setup / hold slack, top | 0 / 0 | +0.375 ns / -0.004 ns (shift, fast) | R08 |
| static IR drop, slice / top | 1.5% each | 0.07% / 0.35% | R07, R08 |
| post-CTS WNS with margin against routed WNS | within 150 ps | slice 0.145 ns, top 0.191 ns | R08 |
| net delay, 1,000 longest nets, estimate against extraction | mean 10%, none over 25% | slice 8.1% mean, 47 over 25%; top not measurable on 1,000 nets | R08 |
| mutants caught, top / slice | 85% and 70% control | 27 of 30 and 17 of 20 / 29 of 30 and 18 of 20 | R08 |
| line / branch coverage, top | 90% | 99.85% / 98.4% | R08 |

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface and register map
  (`doc/interface.rst`), design review (`doc/design_review.rst`).
- RTL of both levels, frozen at commit `842a4f4` with the derived outline
  (`doc/plan.rst`, RTL freeze).
- Reference model and testbench: 12 runs pass at both levels, with coverage
  and mutants.
- Constraints by mode, technology set-up, synthesis, floorplan, power grid,
  pins, scan insertion and stitching, placement, clock trees, routing and
  GDS of both levels.
- The slice, signed off (R07).
- Own checks that pass: scan shift through all 16 chains of the routed top,
  four-state reset simulation, TopMetal2 spacing (TM2.bR) on both GDS files,
  floorplan and scan targets.

Open (rows in `signoff/pending`):

- Top shift-mode hold at the fast corner, -0.004 ns on one endpoint
  (`scan_in[4]` into slice 0's chain).
- Top LVS: the whole run judged a GDS whose merge had dropped most of the
  slice's cells; the merge is fixed and its GDS holds the slice equal to its
  own GDS, but no whole run has judged it yet.
- Flat timing across the hierarchy misses hold by 6 ps (func) and 18 ps
  (shift) at the fast corner.
- The net-delay flow figure misses at both levels; the WNS figure misses at
  the top (0.191 ns). A calibrated wire estimate (run R06) is the next change.
- The top's DRC with the extra rules had not finished when this landed.

## Using the repository

The test command, which CI runs:

    make ci

It runs the testbench at both levels with coverage and mutants, the slice's
flow through placement, equivalence of the placed netlist with the RTL, early
sign-off of both levels and the floorplan check (about 7 minutes on 15
cores). `make signoff` builds both levels to GDS and runs the whole sign-off
and the project's own checks (`doc/checks.rst`). Other targets: `make synth-link_slice`,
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
| `flow/` | technology set-up, floorplan, grid, scan and placement scripts |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, floorplan, constraints, technology set-up, own checks, review |
| `runs/` | run table and records |
| `scripts/`, `mk/`, `tests/cases/` | own checks, their make include and their bad inputs |
| `tools/` | tool-specific make includes and scripts |
