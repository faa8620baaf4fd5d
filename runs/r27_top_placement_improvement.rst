R27 the top's placement improvement after its repair
===================================================

The released top (R26) reads -0.514 ns of setup at the end of its place
stage, against the project's own target of -0.36 ns, although the stage's
repair ended at +0.642 ns. The place stage was run again on R26's database
with the slack printed after each step. It rebuilt R26's placement exactly
(the same DEF hash)::

    PROBE after repair: 0.642
    PROBE after legalization: 0.295
    PROBE after improvement: -0.514

The placement improvement (``improve_placement``), which works for wire
length alone and runs after the repair, shortened the total wire by 3.3%
and moved two gates that the repair had rebuilt (``remap19420``,
``remap19714``) 350 um from their loads, so one allocator path now crosses
the strip twice.

One try, on a working tree of ``dc69284``: the top's place stage legalizes
and improves the placement before the estimate and the repair, and only
legalizes after it. The slice was left as it is. The whole top was laid out
again and read by the flat timing check and the flow figures:

.. list-table::
   :header-rows: 1

   * - figure
     - R26 (released)
     - improvement before the repair
   * - placed WNS (ns)
     - -0.514
     - +0.373
   * - clock tree / global routes / routed / ECO WNS, flow timer (ns)
     - +0.280 / -0.260 / +0.238 / +0.225
     - +0.178 / -0.105 / +0.069 / +0.034
   * - net delay: mean, beyond 25%
     - 10.2%, 49
     - 10.3%, 48
   * - WNS gap (ns), endpoints failing only after route
     - 0.058, 0
     - 0.009, 0
   * - flat timing, func setup / hold (ns)
     - +0.238 / +0.054
     - +0.035 / +0.091
   * - overflow entering detailed routing (tracks)
     - 512
     - 1,464
   * - cell area (um2)
     - 973,632
     - 993,908

The order cures the placed WNS, but this layout ends with 0.2 ns less setup
in flat timing, more overflow and 2% more cell area. One layout cannot tell
how much of that is the change and how much the spread between layouts
that R22 to R25 showed. It was not adopted for release 1.1, which stays on
R26's layout. Sign-off was not run on it.
