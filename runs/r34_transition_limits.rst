R34 transition limits on signal and clock nets
==============================================

Until this run the constraints set no transition limit of their own, so
every repair worked to the library's 2.507 ns. Sign-off of release 1.2 read
up to 1.64 ns on a data pin at the slow corner (``_33218_/D``, an
``sg13g2_nand4_1``), and the settings crossing from ``apb_clk``
(``u_settings_sync.held_*_q`` to ``frame_length_q`` and ``link_mask_q``) ran
through ``sg13g2_inv_1`` and ``sg13g2_nor2b_1`` cells at up to 1.41 ns,
because its bound leaves 1.7 ns of slack in ``shift``. Read against a limit
of 1.0 ns, release 1.1's layout (R26) had 73 pins over at the slow corner in
the slice and 1,556 in the flat top.

Every constraint file now sets 1.0 ns on every net and 0.23 ns on the clock
paths (``set_max_transition``, with ``-clock_path`` on ``all_clocks``), in
both modes at both levels. The Constraints note derives both numbers from
the cells' tables, the noise on setup and hold, and sign-off's 150 ps clock
pin bound at the typical corner. ``scripts/clock_slew.tcl`` reads every pin
of every clock tree against the clock-path limit
(``make check-clock-slew-LEVEL``, bad case ``check-clock-slew-bad``).

All layouts were built on 3 threads from R26's synthesis, both levels from
placement (the floorplan stages were kept), the slice first and the top on
its views.

What did not follow the limits
------------------------------

- The clock tree builder takes its slew aim from ``set_max_transition
  -clock_path`` where one is set, and then aims at about three quarters of
  it. With the limit alone (A) the slice's tree stage reported an aim of
  177 ps at the registers, a latency of 1.536 to 1.626 ns and 149.5 ps at
  the slowest register, against 92.5 ps, 1.218 to 1.346 ns and 91.1 ps in
  R26. Its tree was the latest of these runs, and the enables of the clock
  gates on its early branch (``g_link[N].u_write_gate``) read 0.08 to
  0.36 ns less slack at the tree stage than in B on the same placement,
  which gave the WNS figure a gap of 0.491 ns. B gave the builder the aim of
  92.5 ps by an option that OpenROAD does not have, which the layout
  scripts keep clear of. In E the constraints set the clock-path limit only once the tree is
  built, as they already make the clocks propagated there, and the builder
  keeps the cells' own pace with no option (E is adopted).
- Nets that carry a constant in both modes are read with no real slew by the
  flow's timer, so repair leaves them as they are, while sign-off's
  electrical check reads every driver's slew. On B the check of sign-off
  failed at both levels::

      fail slew/func/slow_1p08V_125C: 14 pins over; worst g_link[0].u_queue.read_word[22]$_DFF_P_/RESET_B 1.164 ns (at most 1)
      fail slew/func/slow_1p08V_125C: 29 pins over; worst load_slew30275/A 1.556 ns (at most 1), max_cap30274/A 1.498 ns (at most 1)

  The slice's pins are the reset pins of registers without a reset, tied
  high through a chain of 11 buffers and inverters that the placement's
  repair had put behind the tie cell, the last an ``sg13g2_buf_1`` into
  0.18 pF. The top's are the ``test_mode`` net, which case analysis holds
  in both modes (0 in ``func``, 1 in ``shift``), and where one
  ``sg13g2_buf_2`` drives 0.46 pF. At ``load_slew30275/A`` the flow's timer
  read 0.46 ns and sign-off 1.56 ns. Two changes cure them (D). The place
  stage gives every load behind such a chain a
  tie cell of its own beside it and removes the chain, and every
  ``repair_design`` of both levels runs with the case analysis on
  ``scan_en`` and ``test_mode`` lifted, so that repair reads their nets as
  switching. With only the first of them (C) the slice's ``scan_en`` net
  failed instead (9 scan-enable pins at 1.25 ns). E keeps both changes.
- The ECO rounds run no ``repair_design``. None of the layouts below had a
  data pin over the limit after them, so nothing was changed there.

Results
-------

Flow timer figures at each stage (setup WNS at the slow corner and hold WNS
at the fast one, ns), the net-delay figure, the worst slews read on the
final database with its extraction (``func``; ``shift`` reads the same), and
pins over 1.0 ns as OpenSTA reads them on the flow's extraction, which gave
sign-off's count on B. Data slews leave the clock network out. The slice:

.. list-table::
   :header-rows: 1

   * - figure
     - R26
     - A, limits
     - B, A with the tree's aim
     - D, B with the constant nets
     - E, D with the limit after the tree (adopted)
   * - setup: place / tree / global routes / routed / ECO
     - 0.921 / 0.710 / 0.453 / 0.720 / 0.707
     - 0.806 / 0.221 / 0.329 / 0.666 / 0.662
     - 0.806 / 0.342 / 0.200 / 0.459 / 0.489
     - 0.807 / 0.425 / 0.527 / 0.628 / 0.644
     - 1.052 / 0.688 / 0.494 / 0.698 / 0.734
   * - hold: tree / routed / ECO
     - 0.100 / 0.064 / 0.104
     - 0.100 / 0.064 / 0.130
     - 0.100 / 0.090 / 0.132
     - 0.100 / 0.044 / 0.137
     - 0.100 / 0.052 / 0.119
   * - tree: clock buffers, latency at the registers (ns)
     - 349, 1.218 to 1.346
     - 373, 1.536 to 1.626
     - 390, 1.227 to 1.312
     - 386, 1.150 to 1.260
     - 354, 1.356 to 1.445
   * - net delay: mean, beyond 25%
     - 8.6%, 21
     - 7.9%, 11
     - 8.4%, 4
     - 7.0%, 8
     - 7.3%, 11
   * - WNS gap (ns)
     - 0.061
     - 0.491
     - 0.164
     - 0.253
     - 0.060
   * - worst data slew, slow / fast (ns)
     - 1.147 / 0.408
     - 0.638 / not read
     - 0.661 / 0.282
     - 0.599 / 0.253
     - 0.602 / 0.261
   * - worst clock slew, any pin / register pin, slow (ns)
     - 0.169 / 0.096
     - 0.180 / 0.175
     - 0.150 / 0.098
     - 0.155 / 0.097
     - 0.182 / 0.098
   * - pins over 1.0 ns (OpenSTA, slow)
     - 73
     - not read
     - 14
     - 0
     - 0
   * - slew repair buffers, routed (``load_slew``, ``max_cap``)
     - 23 (283 um2)
     - 37 (428 um2)
     - 38 (548 um2)
     - 39 (426 um2)
     - 44 (495 um2)
   * - cell area after the ECO (um2)
     - 223,485
     - 227,587
     - 226,548
     - 226,419
     - 224,701

The top, on the slice of the same run:

.. list-table::
   :header-rows: 1

   * - figure
     - R26
     - B
     - D
     - E (adopted)
   * - setup: place / tree / global routes / routed / ECO
     - -0.514 / 0.280 / -0.260 / 0.238 / 0.225
     - 0.200 / 0.115 / 0.113 / 0.422 / 0.355
     - -0.010 / 0.222 / -0.167 / 0.236 / 0.235
     - -0.224 / 0.300 / 0.134 / 0.335 / 0.331
   * - hold: tree / routed / ECO
     - 0.050 / 0.053 / 0.053
     - 0.052 / 0.018 / 0.061
     - 0.051 / 0.055 / 0.054
     - 0.050 / 0.060 / 0.051
   * - tree of ``core_clk``: clock buffers, latency (ns)
     - 1,475, 0.774 to 2.154
     - 1,629, 0.920 to 2.196
     - 1,619, 0.795 to 2.049
     - 1,564, 0.783 to 2.199
   * - net delay: mean, beyond 25%
     - 10.2%, 49 (10.3%, 52 read again here)
     - 13.2%, 119
     - 12.5%, 108
     - 14.3%, 159
   * - WNS gap (ns)
     - 0.058
     - 0.407
     - 0.113
     - 0.134
   * - flat timing ``func``: setup slow / hold fast
     - 0.238 / 0.054
     - 0.355 / 0.060
     - 0.235 / 0.055
     - 0.331 / 0.054
   * - flat timing ``shift``: setup slow / hold fast
     - 1.743 / 0.054
     - 2.121 / 0.060
     - 3.269 / 0.055
     - 2.694 / 0.054
   * - worst data slew, flat, slow / fast (ns)
     - 1.622 / 1.086
     - 0.839 / 0.556
     - 0.796 / 0.531
     - 0.958 / 0.682
   * - worst clock slew, flat, any pin / register pin, slow (ns)
     - 0.240 / 0.104
     - 0.181 / 0.103
     - 0.182 / 0.097
     - 0.184 / 0.110
   * - worst register clock pin, typical (ns)
     - 0.067
     - 0.066
     - 0.061
     - 0.071
   * - pins over 1.0 ns, flat (OpenSTA, slow)
     - 1,556
     - 85
     - 0
     - 0
   * - buffers of ``repair_design``: place / tree / global routes
     - 1,054 / 212 / 168
     - 1,846 / 270 / 169
     - 1,839 / 347 / 283
     - 1,783 / 365 / 413
   * - slew repair buffers, routed (``load_slew``, ``max_cap``)
     - 233 (2,592 um2)
     - 466 (5,415 um2)
     - 382 (4,413 um2)
     - 405 (4,737 um2)
   * - setup repair cells, routed (``rebuffer``, ``remap``)
     - 14,189 (125,788 um2)
     - 18,257 (158,330 um2)
     - 17,292 (154,342 um2)
     - 17,463 (157,513 um2)
   * - cell area after the ECO (um2)
     - 973,632
     - 1,015,237
     - 1,015,915
     - 1,017,120

R26's clock tree reads 6 pins over the new clock limit (0.240 ns on the
inputs of the leaves behind ``clkbuf_3_2__f__00304_``). On B, sign-off's
``slack`` passed at the top (setup 0.421 ns, hold 0.095 ns) and at the slice
(0.578 and 0.148 ns).

Reading the results
-------------------

- The limits hold at both levels on E. OpenSTA reads no pin over 1.0 ns in
  either mode at either corner. The worst data slew is 0.602 ns in the
  slice and 0.958 ns in the flat top (``rebuffer3425/A``,
  ``sg13g2_inv_4``). The settings crossing's worst is 0.70 ns
  (``load_slew16692/X``, ``sg13g2_buf_2``) with over 2.6 ns of slack in
  ``shift``. The clock check passes in both modes at the slow, fast and
  typical corners, and the worst register clock pin reads 71 ps at the
  typical corner in the top and 63 ps in the slice, against sign-off's
  150 ps.
- Repair bought the limits for 40 more buffers than R26 in the slice and
  1,127 more at the top, most of them at the place stage (407 slew misses
  at the top's first repair, against 58 in R26). The setup repair placed
  3,274 more cells at the top (31,700 um2). Cell area grew by 0.5% in the
  slice and 4.5% at the top. The constant nets took 1,056 tie cells in the
  slice and 2,359 at the top at placement, of which later repairs merged
  all but 332 and 722.
- Timing holds: flat setup 0.331 ns against 0.238 ns, flat hold 0.054 ns
  as in R26, and the slice's routed setup 0.698 ns against 0.720 ns.
- The WNS figure is met at both levels on E (0.060 ns in the slice,
  0.134 ns at the top). A and D missed it in the slice on the enables of
  the clock gates (``g_link[N].u_write_gate``), which R25's variant B also
  missed on. The tree stage read them 0.7 to 1.2 ns below their routed
  slack, behind a buffer that the repair had put after the
  ``sg13g2_nand4_1`` driving each enable and that the repair on global
  routes rebuilt. B missed it by 14 ps. On E the enables read 1.20 to
  1.64 ns at the tree stage and the same routed. E differs from D only in
  that placement and the tree builder see no clock-path limit.
- The top's net-delay figure got worse, as the 60% margin of R25 did,
  while the slice's improved (7.3% and 11 nets, against 8.6% and 21). The
  limit cuts the strip's long nets, so the 1,000 longest nets of the top
  are shorter (median 950 um against 1,368 um in R26, the shortest 854 um
  against 1,129 um), and a detour weighs more on them. Of the 159 nets
  beyond 25%, 105 read low, 95 of them routed over a quarter longer than
  their half-perimeter (R26: 23 of 52, all detoured). The other 53 read
  high, against 29 in R26, 33 of them driven by the setup repair's
  ``sg13g2_inv_4`` and ``sg13g2_inv_8``. The setup repair's cells now drive
  821 of the 1,000 nets (784 in R26). The figure was 12.5% and 108 on D and 13.2% and 119
  on B, so about 1.5 points of it is the spread between layouts.

Not checked
-----------

On E the clock-path slew check, the spare check and the scan shift pass at
both levels, the flat timing check passes at the top, and every bad case
of the clock-path slew check was rejected. Sign-off ran ``slack`` and
``electrical`` once a level, on B. E was read by OpenSTA on the flow's
extraction, which gave sign-off's count of slew misses on B at both
levels, but not by sign-off itself. No GDS was built, and DRC, LVS,
antennas, the power grid, equivalence and the other checks of sign-off
were not run, so the removal of the buffer chains behind tie cells is not
yet proved equal to the RTL. Synthesis was not run again with the limits.
The lock filter of release 2.0 is not in these layouts.
