R18 slice views against flat timing
===================================

Release 1.0 read the top flat at +0.065 ns of setup and +0.005 ns of hold
(``func``), while sign-off, which reads the slices through their Liberty
views, read +0.145 and +0.076 ns. The top's ECO reads the slices through the
same views and did not repair the flat hold path. This run compared the two
readings path by path and arc by arc on the release layout, changed how the
flat check and the top's ECO read the constraints, and rebuilt the top from
its shift hold stage (``9_shift``) on commit ``a266398``.

Worst paths on the release layout, each corner read in a session of its own
with the flow's SPEF::

    func  setup slow  scan_in[11] -> u_slice2 first scan flop (SCD)   views +0.132  flat +0.066
    func  hold fast   u_backbone.east_stage_q[24] -> backbone_out[24]  views +0.021  flat -0.010
    shift hold fast   scan_in[14] -> u_slice3/scan_in[1]                views +0.052  flat +0.055
    shift setup slow  u_settings_sync.held_mask_q[15] -> link_mask_q[15] +2.196 in both

Cause
-----

The views are right. Arc by arc, on the same pin pairs, they agree with the
slice's share of the flat path: setup from ``u_slice2/scan_in[1]`` -0.291 ns
against -0.294 ns, hold from ``u_slice3/link_lock[0]`` 0.278 against 0.274,
``core_clk`` to ``u_slice2/link_symbol[30]`` 2.218 against 2.211. Each was
written with only its own corner loaded and its own SPEF, without the port
drivers, and carries the 5% derates once. Over all slice pins the readings
differed by a constant per corner instead: +66 ps of setup on every path
from a top input port, -30 ps of hold on them, +33 ps of hold on every path
to a top output port.

That constant is the port budgets' reference. The delays count from the
register nearest the mean ``core_clk`` arrival, chosen when the constraints
are read. Through the views only the top's 7,555 registers count. Flat, the
8,112 slice registers count too, and they sit 79 to 122 ps after the top's
own at the slow corner and 42 to 63 ps at the fast one::

    flat_timing func slow: slice registers' mean core_clk arrival against the top's own (2.332 ns): u_slice0 +0.116, u_slice1 +0.094, u_slice2 +0.079, u_slice3 +0.122 ns

So the flat reading counted every port from a register 58 ps later (slow)
and 27 to 30 ps later (fast) than sign-off and the chip do. The slices are
late because the buffer in front of each slice clock pin adds 0.17 ns
(slow) where the tree leaves them 0.05 to 0.09 ns ahead. The flat check also
read both corners in one session, where one reference register serves both
corners: +0.005 ns of hold there, -0.010 ns with one corner a session.

The top's ECO had a second fault of the same kind. Its rounds read the
constraints on the bare database and the SPEF after them, so the reference
fell on a register that is 80 ps early at the fast corner on the extracted
layout. The ECO read the backbone output at +0.102 ns and the top at
+0.147 / +0.079 ns, where the same views read behind the wires give
+0.132 / +0.021 ns. The hold margin of 0.05 ns never reached it.

Left between the two readings once both count from the same register: the
views lump the slice's own wire behind a pin into the pin's capacitance, so
at ``alloc_start[1]`` and ``link_lock[2]`` (0.09 to 0.11 pF over 0.6 to
1.3 kohm inside the slice) hold reads 14 to 16 ps better through the views.
Clock reconvergence inside a slice is lost through a view, which only
makes the views pessimistic (at most 4 ps on the pins compared here).

Fix
---

- Flat timing check: each mode and corner is read twice in sessions of
  their own, through the views and flat. The views reading writes the
  constraints with the reference registers resolved, and the flat reading
  reads those, so both count from the register that sign-off counts from.
  The flat reading compares every slice pin within 0.3 ns of the worst and
  fails where the views read more than 20 ps better, the lumped pin wire's
  16 ps with room. It prints the slices' clock balance. A new bad case reads
  the slice's slow view at the fast corner and is rejected on 225 pins.
- Top ECO rounds and the shift hold stage read the constraints behind the
  wires. The ECO hold margin is 0.05 ns in both rounds: the route margin of
  0.03 ns and 0.02 ns for the lumped pin wire.

Results
-------

.. list-table::
   :header-rows: 1

   * - reading
     - release layout, ``func`` setup / hold
     - release layout, ``shift`` setup / hold
     - R18 layout, ``func`` setup / hold
     - R18 layout, ``shift`` setup / hold
   * - flat, release check (all registers, both corners)
     - +0.065 / +0.005
     - +2.196 / +0.005
     - +0.036 / +0.054
     - +2.023 / +0.054
   * - flat, R18 check
     - +0.130 / +0.021
     - +2.196 / +0.021
     - +0.094 / +0.054
     - +2.023 / +0.054
   * - views, R18 check
     - +0.132 / +0.021
     - +2.196 / +0.021
     - +0.096 / +0.054
     - +2.023 / +0.054
   * - the top's ECO report
     - +0.147 / +0.079
     -
     - +0.100 / +0.054
     -
   * - sign-off (own extraction)
     - +0.145 / +0.107
     - +2.198 / +0.076
     - +0.132 / +0.065
     - +2.013 / +0.065

Setup is at the slow corner, hold at the fast one, in ns. Sign-off's
``slack`` and ``electrical`` passed on the R18 layout (48 of 48 and 19 of 19
items). Sign-off times the backbone outputs' hold apart from its hold figure
(+0.137 ns on the release layout), which is why the flat path never showed
in it. The worst hold is now ``scan_in[3]`` into ``u_apb.prdata_q[31]`` in
every reading, a top path that the ECO left at its margin. The shift round
added 1,604 cells against 1,097, the ``func`` round 684 against 662, and the
cell area rose from 935,673 to 940,293 um2. The worst setup path is now
``scan_in[10]`` into the first scan flop behind ``u_slice2/scan_in[0]``
(+0.096 ns through the views, +0.225 ns before), which took hold cells in
the shift round. Sign-off reads 13 ps less setup than on the release
layout.

Not done here: the slices' clock balance itself. The top's clock tree script
is outside this change, and with its slice clock buffer the slices stay
79 to 122 ps late at the slow corner. Only the slack of paths into and out
of the slices pays for it, in both readings alike. The typical view, the
hand-off views and the GDS of the rebuilt top were not rebuilt, and no whole
sign-off was run.
