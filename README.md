# Piautos-ROC

Piautos-ROC is the readout concentrator of one segment of a stitched monolithic
sensor. It takes the hit streams of 16 column regions, assigns each frame to
the live serial link with the fewest queued words, and sends it framed with a
CRC-16 and 8b/10b coded, one 10-bit symbol per link and cycle, on 16 links.
It is built in IHP SG13G2 at 140 MHz as a top level, `piautos_roc`, with four
hardened copies of the partition `link_slice`, each holding four links and
their queue SRAMs.

![Placed top level: the strip of the top's own logic over the four slices](doc/images/piautos_roc_placed.png)

**Status: not signed off.** The partition `link_slice` is signed off
(SIGNOFF PASS, run R07). The top level is routed and its sign-off is open.
Figures below come from the commits named in `runs/runs.rst`.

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
| placed WNS, `piautos_roc`, `core_clk` | no worse than -0.36 ns | +0.42 ns | R02 |
| first-symbol latency, queues empty | at most 12 cycles | 9 | R05 |
| backbone latency | exactly 2 cycles | 2 | R05 |
| link / hit words per kcycle, 16 links | at least 3,960 / 3,900 | 4,000.0 / 3,922.0 | R05 |
| link / hit words per kcycle, 12 links | at least 2,970 / 2,920 | 3,000.0 / 2,941.5 | R05 |
| slice sign-off, setup / hold slack (extracted, 5% OCV) | 0 / 0 | +0.811 / +0.133 ns | R07 |
| static IR drop, slice | 1.5% | 0.07% (sign-off, workload activity) | R07 |
| post-CTS against routed WNS, slice | within 150 ps | 21 ps | R04 |
| static IR drop, top | 1.5% | not run | |
| net delay correlation, 1,000 longest nets | 10% mean, 25% worst | not run | |

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface and register map
  (`doc/interface.rst`), design review (`doc/design_review.rst`).
- RTL of both levels, reference model and testbench (all runs pass at both
  levels), constraints by mode, technology set-up, synthesis, floorplan,
  power grid, pins, scan insertion and stitching, placement of both levels.
- The slice: clock tree, routing, hold ECO, GDS and views, signed off with
  SIGNOFF PASS (R07).
- RTL freeze at commit `842a4f4` with the derived outline (`doc/plan.rst`).

Open (rows in `signoff/pending`):

- The top's clock tree, routing, GDS and sign-off; the flow figures and the
  project's own checks (scan shift, four-state reset, flat timing, TopMetal2
  spacing).
- The top's intakes are not yet placed under their pins, and its strip grew
  from 329 um to 484 um (review row B3).

## Using the repository

The test command, which CI runs:

    make ci

It runs the testbench at both levels with mutants, the slice's flow through
placement, equivalence of the placed netlist with the RTL, early sign-off of
both levels and the floorplan check. Other targets: `make synth-link_slice`,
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
| `doc/` | specification, interface, floorplan, constraints, review |
| `runs/` | run table and records |
| `scripts/`, `tests/cases/` | own checks and their bad inputs |
| `tools/` | tool-specific make includes and scripts |
