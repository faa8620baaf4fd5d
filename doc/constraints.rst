Constraints
===========

Each level has one constraint file per mode in ``constraints/``. The top,
``piautos_roc``, has two clocks that are asynchronous to each other, and the
partition, ``link_slice``, has ``core_clk`` alone. Synthesis and the layout
flow read the ``func`` files, and sign-off reads both modes.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - files
     - clocks
     - case analysis
   * - ``func``
     - ``piautos_roc.func.sdc``, ``link_slice.func.sdc``
     - ``core_clk`` 7.142 ns, ``apb_clk`` 50 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``piautos_roc.shift.sdc``, ``link_slice.shift.sdc``
     - every clock 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

``test_mode`` is held at 1 in shift because it bypasses the reset
synchronizers and opens every clock gate, which the chains need.

Every file sets the same common items:

- uncertainty of 0.2 ns for setup and 0.05 ns for hold on every clock,
- derates of 0.95 early and 1.05 late on cell and net delays,
- ``sg13g2_buf_4`` driving every input, clocks included, and 10 fF on every
  output,
- a fanout limit of 8, the kit's limit, which sign-off also holds on clocks,
- a transition limit of 1.0 ns on every net and of 0.23 ns on the clock
  paths, derived below.

Port delays count from the mean clock arrival at the registers. The files
take the clock words from ``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``,
which gives ``-clock`` alone before the clock tree and adds a reference pin
after it. The layout flow must source the file again once the tree is built,
with ``::clock_tree_built`` set to 1, so that the delays move to the reference
pin and the clocks become propagated.

Transition limits
-----------------

Without limits of our own, repair works to the library's 2.507 ns, which is
the last point of the cells' tables. Sign-off of release 1.2 read up to
1.64 ns on a data pin at the slow corner, on weak gates (``sg13g2_inv_1``,
``sg13g2_nand4_1``) driving long strip nets, and on release 1.1's layout
(R26) 1,032 of the top's data pins were above 1.0 ns. Both modes and both
levels carry the same two limits, because none of the reasons below depends
on the period of shift or on the level.

Signal nets are held to 1.0 ns. Three bounds meet there:

- Tables. The cells' delay and transition tables are characterized at input
  slews of 0.019, 0.097, 0.174, 0.329, 0.641, 1.263 and 2.507 ns, and the
  flops' setup and hold tables at 0.019, 0.516, 1.263 and 2.507 ns. The
  timer interpolates linearly between points. The setup of
  ``sg13g2_sdfrbpq_1`` at the slow corner is 0.318, 0.489 and 0.611 ns at
  the first three points, so the curve bends, and a reading between 0.516
  and 1.263 ns lies below it, on the unsafe side. Above 1.263 ns every
  reading spans the widest interval, 1.24 ns, up to the table's edge. The
  limit must stay below 1.263 ns.
- Noise on setup. Sign-off times no crosstalk. Between 63% and 76% of the
  wire capacitance of the top's nets above 20 fF is coupling (median and
  90th percentile of the slow extraction of release 1.1). We allow a bump of
  10% of VDD on a switching net, which moves its 50% crossing by 1/6 of its
  20-80% slew. The setup uncertainty of 0.2 ns covers that up to 1.2 ns.
- Noise on hold. At the fast corner the same net switches 2.3 to 2.4 times
  faster (the cells' transition tables beyond 20 fF), so the bump moves the
  crossing by 1/14 of the slow-corner slew. The hold uncertainty of 50 ps
  and the routed stage's hold margin of 30 ps cover that up to 1.1 ns.

We take 1.0 ns, 10% below the tightest bound, because the repairs before
routing read estimated wires, which the net-delay figure allows to miss by
10% on average. Each stage's delay grows by about 0.4 ns for each ns of input
slew (``sg13g2_inv_1`` and ``sg13g2_nand2_1`` into 65 fF at the slow corner),
so a net at the limit costs its load about 0.3 ns more than one at 0.33 ns,
4% of the 7.142 ns period.

Clock paths are held to 0.23 ns. Sign-off holds every clock pin to 150 ps at
the typical corner. The tree's cells (``sg13g2_buf_4`` to ``_16``,
``sg13g2_inv_4`` to ``_16``) switch 1.53 to 1.65 times slower at the slow
corner than at the typical one, at the loads of a leaf, so 150 ps at typical
is 0.23 ns at slow (150 ps times 1.54, the rising edge's ratio). On release
1.1's layout the worst register clock pin read 0.104 ns slow and 0.067 ns
typical, a ratio of 1.55. The limit also keeps every register's clock slew
within the first interval of its setup and hold tables (up to 0.516 ns). The
same number holds at every corner, where sign-off's own bound is the tighter
one at typical.

The clock-path limit is set only once ``::clock_tree_built`` is 1, where the
clocks also become propagated. Before the tree the clocks are ideal and the
limit has nothing to bound. The tree builder takes a clock-path limit as its
aim, at about three quarters of it, so the slice's registers saw up to
150 ps at the slow corner and the tree had its longest latency (R34).
Without it the builder keeps the clock cells' own pace (92.5 ps at the
registers at the slow corner). Sign-off, the repairs after
the tree and ``make check-clock-slew-LEVEL`` read the limit (Project checks,
section Clock-path slew).

Nets that carry a constant in both modes (behind tie cells, and ``scan_en``
and ``test_mode`` under case analysis) are held to the signal limit too,
because sign-off reads their drivers' slew like any other net's, while the
flow's timer reads them as constant. The flow repairs them as switching nets
(Layout flow).

Top port budgets
----------------

These are the specification's.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max
     - output max
   * - ``region_*``
     - ``core_clk``
     - 2.9 ns
     - 2.5 ns
   * - ``link_lock``, ``link_symbol``
     - ``core_clk``
     - 2.9 ns
     - 2.5 ns
   * - ``backbone_*``
     - ``core_clk``
     - 3.9 ns
     - 3.9 ns
   * - ``apb_p*``
     - ``apb_clk``
     - 25 ns
     - 25 ns
   * - ``scan_*``, ``test_mode``
     - ``core_clk``
     - 40% (2.857 ns)
     - 40% (2.857 ns)
   * - every port in ``shift``
     - ``core_clk``, APB ports ``apb_clk``
     - 40% (16 ns)
     - 40% (16 ns)

Every minimum delay is 0. In shift the chain behind a scan port belongs to a
clock that is chosen at stitching, so ``scan_in`` and ``scan_out`` are timed
against both clocks. The resets drive every flop through the test bypass in
shift, so there they are timed as data on their own clock.

Slice budgets
-------------

The slice has no port limits of its own in the specification. We split each
period between the two levels from where the other end of each slice port
lies in the top:

- The broadcast and the grant (``bcast_*``, ``alloc_*``) come from registers
  in the top strip, at most about 3.5 mm of strip away from the farthest slice
  pin. A chain of ``sg13g2_buf_4`` repeaters every 350 um on Metal5 takes
  0.27 ns a stage at the slow corner with the slow corner's wire capacitance,
  about 0.8 ns/mm, so the top needs about 3.3 ns including clock-to-output.
  We give it 5.0 ns and leave the slice 1.94 ns for its input register in
  band A.
- The north outputs (``queue_words``, ``link_locked``, ``link_event_*``) go
  to registers in the top that have no logic in front, at most about 2.5 mm
  away. The top gets 4.5 ns, and the slice 2.44 ns from its clock to the pin,
  which covers ``link_locked`` from the lock registers in band C.
- The slice's ``core_rst_n`` is the top's synchronized reset, through the test
  bypass and a buffered net of up to 2 mm, which needs about 2.3 ns. It gets
  3.5 ns, and the slice keeps 3.44 ns for its own reset tree.
- ``link_symbol`` and ``link_lock`` go straight to the top's south ports
  across the 34 um south margin. They carry the top budget plus 0.3 ns for the
  top's port buffer and that wire.
- In shift every slice pin gets half the period: the top keeps 40% at its
  ports, and up to 4 ns of wire across the die lies between a top port and a
  slice pin.

.. list-table::
   :header-rows: 1

   * - slice ports
     - mode
     - top share
     - slice delay (max)
   * - ``bcast_*``, ``alloc_*`` (in)
     - ``func``
     - 5.0 ns from the top register
     - 5.0 ns
   * - ``queue_words``, ``link_locked``, ``link_event_*`` (out)
     - ``func``
     - 4.5 ns to the top register
     - 4.5 ns
   * - ``core_rst_n`` (in)
     - ``func``
     - 3.5 ns from the top's synchronizer
     - 3.5 ns
   * - ``link_lock`` (in)
     - ``func``
     - 2.9 ns + 0.3 ns
     - 3.2 ns
   * - ``link_symbol`` (out)
     - ``func``
     - 2.5 ns + 0.3 ns
     - 2.8 ns
   * - ``scan_*``, ``test_mode``
     - ``func``
     - as at the top
     - 40% (2.857 ns)
   * - every port
     - ``shift``
     - 16 ns + 4 ns
     - 50% (20 ns)

The minimum delays are 0 at every slice port, as at the top. The slice's
sign-off configuration lists these budgets as its ``[[timing.port]]``
entries.

Exceptions
----------

There is no false path on whole clocks and no clock group. Each crossing
between ``apb_clk`` and ``core_clk`` keeps a bound by ``set_max_delay
-ignore_clock_latency`` and drops only its hold check. The same bounds hold in
shift, because the handshakes work in the same way there.

.. list-table::
   :header-rows: 1

   * - paths
     - bound
     - reason
   * - ``core_rst_n`` to its synchronizer
     - 7.142 ns
     - asynchronous assertion; the release is synchronized in two stages, so
       only the arrival spread matters, and one core period bounds it
   * - ``apb_rst_n`` to its synchronizer
     - 25 ns
     - as for ``core_rst_n``, with half an APB period
   * - settings ``request_q`` to its synchronizer (APB to core)
     - 7.142 ns
     - toggle into a two-flop synchronizer; one core period keeps it inside
       the synchronizer's two stages
   * - held settings to the core's ``link_mask_q`` and ``frame_length_q``
     - 7.142 ns
     - loaded with the toggle and held until the acknowledge returns; the core
       takes them two core edges after the synchronizer sees the toggle
   * - settings ``acknowledge_q`` and ``settings_valid_q`` to their
       synchronizers (core to APB)
     - 25 ns
     - toggle and flag into two-flop synchronizers; half an APB period keeps
       them well inside one APB cycle
   * - command ``request_q`` to its synchronizer
     - 7.142 ns
     - as the settings' request
   * - held command and tag to ``snapshot_q`` and ``clear_q``
     - 7.142 ns
     - as the held settings
   * - command ``acknowledge_q`` to its synchronizer
     - 25 ns
     - as the settings' acknowledge
   * - snapshot bank to the APB read data ``prdata_q``
     - 25 ns
     - the bank changes one core cycle after a snapshot command's
       acknowledge leaves the core, and on an APB reset, never on a core
       reset; a read of it completes at least two APB cycles after that
       acknowledge

Only the top has exceptions. The slice has one clock and no asynchronous
input, since its reset is already synchronized.
