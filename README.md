# Piautos-ROC

Piautos-ROC is the readout concentrator of one segment of a stitched monolithic
sensor. It takes the hit streams of 16 column regions, assigns each frame to
the live serial link with the fewest queued words, and sends it framed with a
CRC-16 and 8b/10b coded, one 10-bit symbol per link and cycle, on 16 links.
It is built in IHP SG13G2 at 140 MHz as a top level, `piautos_roc`, with four
hardened copies of the partition `link_slice`, each holding four links and
their queue SRAMs.

![Routed top level: the strip of the top's own logic over the four slices](doc/images/piautos_roc_routed.png)

**Release 1.2. Status: not signed off.** Release 1.2 adds the lock filter of
the specification's Revision B (`doc/plan.rst`, Revisions): a link leaves the
allocator's pool only after two consecutive low lock samples. It is made as
a metal-only ECO on release 1.1's routed top, with 39 spare cells of 11
groups, and every base layer, pin and the grid unchanged (`doc/eco_lock_filter.rst`).
A clean clone of commit `d4d3995` rebuilt release 1.1's layout byte for byte,
applied the ECO, and gave SIGNOFF PASS for `link_slice` (unchanged) and for
the changed top, `piautos_roc-lock_filter`, with the record written, the
`[frozen]` comparison against release 1.1's top, the hand-off views and the
release runs of both levels (run R29). The changed top's DRC with the kit's
extra rules, read flat with the slice and its SRAMs, passed (8,272 s). The specification also asks the
project's own checks to pass. One of them misses and stands in
`signoff/pending` with its figures: the net-delay flow figure at both
levels, which is the base layout's and does not change in release 1.2 (runs
R06 to R14, R21, R22, R25, R26). Release 1.1 is commit `68d1c9a` (R26), and
its top is still built by `make top-final` and signed off by `make
signoff-1.1`. Release 1.0 is commit `c7e8a9a`. Figures come from the commits
named in `runs/runs.rst`.

![Release 1.2's patch: the 11 spare groups in use and the nets routed again or branched, over the centre of the strip](doc/images/piautos_roc_lock_filter.png)

## Targets and results

The specification's limits are in `signoff/*.limits.toml`. Each figure names
the run in `runs/` that made it. The slice's figures of R29 equal R26's.

| target | limit | measured | run |
|---|---|---|---|
| cells, top's own logic + 4 slices | about 67,000 | 65,688 in release 1.2's ECO netlist (36,704 + 4 x 7,246; the 32 new cells are spares of the top), 16 SRAMs; 65,656 in release 1.1 | R29, R26 |
| spare cells, counted apart from the line above | none set | top: 100 groups (1,200 cells, 19,777 um2), 11 groups and 39 cells (1,119 um2) in use by the lock filter; each slice: 26 groups (312 cells, 5,142 um2) | R29 |
| `LINKS_PER_SLICE` | 3 to 5, nearest 67,000 cells | 4 | R01 |
| slice starting utilization | 50% | 50.1% | R02 |
| channels between slices | at most 40 um | 39.84 um | R02 |
| placed WNS, `link_slice` (slow, 5% OCV, 0.2 ns uncertainty) | no worse than -0.36 ns | +0.921 ns | R26 |
| placed WNS, `piautos_roc`, `core_clk` | no worse than -0.36 ns | -0.514 ns (missed; +0.280 ns after the clock tree; base layout of release 1.1) | R26 |
| first-symbol latency, queues empty | at most 12 cycles | 9 | R29 |
| backbone latency | exactly 2 cycles | 2 | R29 |
| link / hit words per kcycle, 16 links | at least 3,960 / 3,900 | 4,000.0 / 3,922.0 | R29 |
| link / hit words per kcycle, 12 links | at least 2,970 / 2,920 | 3,000.0 / 2,941.5 | R29 |
| sign-off setup / hold slack, slice | 0 / 0 | +0.765 / +0.133 ns | R29 |
| sign-off setup / hold slack, top | 0 / 0 | +0.306 / +0.063 ns | R29 |
| static IR drop, slice / top (VDD, VSS) | 1.5% per rail and level (3% shared by the two levels) | 0.08%, 0.05% / 0.32%, 0.34% | R29 |
| post-CTS WNS with margin against routed WNS | within 150 ps, no endpoint failing only after route | slice 0.061 ns; top 0.058 ns; none (base layout) | R26 |
| net delay, 1,000 longest nets, estimate against extraction | mean 10%, none over 25% | slice 8.6%, 21 over 25% (missed); top 10.2%, 49 over 25% (missed; base layout) | R29, R26 |
| flat timing across the hierarchy, both modes | 0 | setup +0.156 ns, hold +0.054 ns; the slice views within 0.020 ns of flat on every compared slice pin | R29 |
| metal-only change (`[frozen]`) | base layers, pins, pin order, outline, ports and the grid's layers unchanged | 0 changes on each; 0 cells moved or resized, 16 flops renamed (counted 16 added, 16 removed), 136 nets rerouted | R29 |
| cost of the patch on the liveness paths | the layout note's spare reach budget, 0.3 ns | at most 0.278 ns (link 6) | R29 |
| top's DRC with the kit's extra rules, read flat | no violation | PASS, 8,272 s (a first run was stopped by the machine's memory limit) | R29 |
| mutants caught, top / slice | 85% and 70% control | 28 of 30 and 17 of 20 / 30 of 30 and 19 of 20; the 6 filter mutants of `eco/lock_filter/mutants` all caught | R29 |
| line / branch coverage, top / slice | 90% | 99.85% / 98.4%, 99.68% / 97.0% | R29 |

Power on the workload at the typical corner is 19.7 mW per slice and
125.3 mW for the top with its slices (R29).

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`, with Revision B for release 1.2), interface
  and register map (`doc/interface.rst`), design review
  (`doc/design_review.rst`).
- RTL of both levels, frozen at commit `842a4f4` with the derived outline
  (`doc/plan.rst`, RTL freeze). The released RTL, model and testbench stay
  as they are; release 1.2's change is a patch in `eco/lock_filter/` that
  make applies to a copy under `build/eco/lock_filter/src`.
- Reference model and testbench (`doc/verification.rst`): 12 runs pass at
  both levels, with coverage and mutants. Release 1.2's top adds lock lows
  to its random runs and a directed test of the filter (`test=lock_glitch`)
  as an extra bench, and six hand-written filter mutants, all caught
  (`make eco-mutants-lock_filter`, in CI).
- Release 1.2's ECO (`doc/eco_lock_filter.rst`): 16 filter flops and their
  OR cells on spares, every other wire held while the patch was routed,
  nets that only gained pins branched rather than routed again, and a
  mapping, clock and reset tap report and patch timing table. Metal1 to
  Metal5 and Via1 to Via4 change; the base layers and TopVia1, TopMetal1,
  TopVia2 and TopMetal2 do not.
- Constraints by mode, technology set-up, synthesis, floorplan, power grid,
  pins, scan insertion and stitching, placement, clock trees, routing, ECOs
  and GDS of both levels, and the flow kept as a library for later blocks
  (`doc/flow.rst`).
- Sign-off: SIGNOFF PASS for the slice and release 1.2's top (R29), in both
  modes at every corner, LVS of the merged top GDS included, with the record
  written and the release runs passed. The whole runs read the SRAMs in the
  slice, and the slice at the top, as black boxes, and the top's whole run
  leaves out the kit's extra DRC rules, which run alone and flat
  (`make signoff-extra-rules-lock_filter`) and passed on the changed top in
  8,272 s; a first run had been stopped by the machine's memory limit (R29). The equivalence check compares
  the layout with release 1.1's synthesized netlist with the resynthesis's
  cones of the 16 new registers copied in (the ECO netlist), which the team's
  equivalence checker proves equal to the patched RTL
  (`make equiv-lock_filter`).
- Own checks that pass on release 1.2 (R29): scan shift through all 16
  chains of the top and the 3 of the slice, four-state reset simulation,
  TopMetal2 spacing, flat timing across the hierarchy in both modes, the
  spare cells with those in use counted as used, the hand-off views'
  read-back with the slice's views and the top's LEF and pins equal to
  release 1.1's, floorplan and scan targets, and every bad case.
- Hand-off: `make handoff` builds release 1.2's views of both levels with a
  manifest that marks each file changed or unchanged from release 1.1, and
  `make handoff-1.1` release 1.1's; integration notes (`doc/integration.rst`)
  and the correlation record (`doc/correlation.rst`).

Open:

- The net-delay flow figure misses at both levels and stands in
  `signoff/pending`: 21 of the slice's 1,000 longest nets lie beyond 25%
  (mean 8.6%), and 49 of the top's, whose mean of 10.2% also misses its
  bound (R26). It is a figure of the base layout, which release 1.2 keeps;
  the ECO routes 136 nets of the top again and is not judged by it. What is
  left are nets that the router detours, read low, and straight nets with
  few cuts and neighbours, read high (R21, R22, R25).
- Sign-off's equivalence check was first run against the whole resynthesis
  of the patched RTL, as planned. It left 751 registers of the admission
  logic undecided after 1,759 s, because the resynthesis took other forms
  for that logic, and had no verdict after 64 minutes at four times the
  patience (R28). The chain through the ECO netlist replaces it.
- The filter flops take `core_clk` from the nets that drive their samples'
  leaf buffers, since every such leaf is at the fanout limit. The branches
  delay the registers below those nets by up to 140 ps at the slow corner
  (42 ps fast), with their skew within 69 ps; sign-off passes with it.
- The top now has 16 functional flops outside the scan chains (the filter
  flops, which are spare flops without a scan input); faults inside them and
  their OR cells need a pattern set of one capture cycle's depth
  (`doc/integration.rst`, Scan and test).
- Items of the base layout that release 1.2 keeps as they are: the top's
  placed WNS of -0.514 ns against the project's own target of -0.36 ns
  (R27); a global route of the top with 512 tracks of overflow before
  detailed routing, which the router closes (R22, R26); the slices'
  registers receiving `core_clk` 52 to 122 ps after the top's own at the
  slow corner (R26); the flow's timer reading the top slower than sign-off
  (+0.156 ns against +0.306 ns in release 1.2).
- The two formal mutant proofs rest on recorded assumptions (R19). The slice
  input rule runs in `make bench`, not in sign-off.
- Not checked at either level: the kit's metal density rules, which need
  fill; the GDS carries no metal fill, which is left to the chip's assembly.

## Using the repository

The test command, which CI runs:

    make ci

It runs the testbench at both levels with coverage and mutants, release
1.2's testbench on the patched sources with its directed lock test (`make
bench-lock_filter`) and its six filter mutants (`make
eco-mutants-lock_filter`), the slice's flow through placement, equivalence of
the placed netlist with the RTL, early sign-off of both levels and the
floorplan check (about 15 minutes on 15 cores). `make signoff` builds both
levels of release 1.1 to GDS and the lock filter ECO on the top (about 21
minutes on 6 threads), and signs off the slice and release 1.2's top (about
25 minutes) with the project's own checks (`doc/checks.rst`); `make
signoff-1.1` signs off release 1.1's top. `make handoff` writes release
1.2's hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC
and a manifest) into `build/handoff/` and reads them back, and `make
handoff-1.1` writes release 1.1's into `build/handoff_1.1/`. The
integration notes describe these views. `make
signoff-extra-rules-lock_filter` runs the changed top's DRC with the kit's
extra rules alone and flat, which takes about two hours (`make
signoff-extra-rules` for release 1.1's top). `make equiv-lock_filter` proves
the ECO netlist equal to the patched RTL (about 7 minutes), `make
mutant-miters` runs the formal proofs of two surviving mutants (about 10
minutes), and `make spare-count` counts the spare cells of both levels.
Other targets: `make eco-lock_filter`, `make eco-reports-lock_filter`, `make
synth-link_slice`, `make place-piautos_roc`, `make layout`, `make
signoff-timing`.

The project needs the machine's `signoff` command, OpenROAD, Yosys with
SymbiYosys, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The tools that run synthesis,
placement and routing, simulation and equivalence, with their versions, are
listed in `tools/README.rst`.

Make `build/` a link to a folder outside the checkout before the first run,
so that runs start empty and large files stay out of the tree.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as released in 1.1 |
| `eco/` | release 1.2's change as patches to the RTL, model and testbench, and its filter mutants |
| `tb/`, `model/` | top-level testbench and reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, shared stage scripts and the layout scripts of both levels, from floorplan to ECO and GDS, kept as a library for later blocks (`doc/flow.rst`), and the metal-only ECO of release 1.2 (`flow/piautos_roc_lock_filter/`) |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, verification, floorplan, layout flow, flow library, constraints, technology set-up, own checks, review, integration notes, correlation record, ECO note |
| `runs/` | run table and records |
| `scripts/`, `mk/`, `tests/cases/` | own checks, their make include and their bad inputs |
| `tools/` | tool-specific make includes and scripts |
