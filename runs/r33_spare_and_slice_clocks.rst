R33 spare flops on the trees, slice clock pads by measurement
=============================================================

Two clocking changes for release 2.0, laid out on release 1.1's RTL at both
levels from the place stage to ``11_eco`` on 4 threads, and judged against
R26.

Spare flops
-----------

In release 1.2 every clock leaf near a lock sample drove eight registers, so
the lock filter's flops took ``core_clk`` one level up (R28). The spare
flops stood off every tree, with their clock and reset tied low, so any fix
that used one had to branch a clock and a reset net in metal.

The place stage now joins each spare flop's ``CLK`` and ``RESET_B`` to its
domain's nets when the groups are created, before either tree exists. The
flops in the APB fence take ``apb_clk`` and the APB reset, all others
``core_clk`` and the core reset. At the top the reset tree is planned after
the spares, so it takes them in as sinks::

    spares: 100 groups of 12 cells, 1200 cells, 19777 um2; ... 200 flops on their domain's clock and reset
    reset tree: 5448 sinks, 1171 buffers, 906 buffers removed

The data inputs stay on the group's tie cell and the outputs stay open, so
a spare flop holds 0 and drives nothing. The equivalence check of sign-off
passes at both levels with them. A scan flop was considered and not taken:
the floorplan check and the spare check reject a spare with a scan input,
and ``sg13g2_sdfrbp_1`` is 31% larger than ``sg13g2_dfrbp_1``.

``make check-spare-clocks-LEVEL`` reads the final database in each mode and
compares every spare flop's clock arrival and clock-pin slew at both corners
with the registers within 50 um of it (clock gates left out). It fails a
spare with no clock, a tied reset, an arrival more than 150 ps from its
neighbours' mean (the trees' skew bound) or a slew over 150 ps. On the
slice with one flop's clock and another's reset put back on the tie net it
fails as it should::

    FAIL spare_clock: spare_0_flop0 has no clock at its clock pin (slow)
    FAIL spare_reset: spare_0_flop1 has its reset tied or open
    check-spare-clocks-bad: rejected as expected

On R26's slice it fails on all 52 flops (156 faults). On R33's layouts::

    PASS spare_clocks link_slice func: 52 spare flops on their domain's tree, worst offset -41 ps, worst slew 112 ps
    PASS spare_clocks piautos_roc func: 200 spare flops on their domain's tree, worst offset +108 ps, worst slew 108 ps

.. list-table::
   :header-rows: 1

   * - spare flops against the registers near them
     - slice
     - top
   * - arrival offset, slow (ps)
     - -41 to +15
     - -64 to +108
   * - arrival offset, fast (ps)
     - -21 to +7
     - -54 to +52
   * - within 30 ps of the neighbours' mean, slow
     - 50 of 52
     - 132 of 200
   * - largest clock-pin slew, slow / fast (ps)
     - 112 / 47
     - 108 / 47
   * - largest neighbour slew, slow / fast (ps)
     - 115 / 50
     - 108 / 47

A fix that uses a spare flop therefore sees the skew of any register of the
tree, where the lock filter's flops led their samples by 170 to 200 ps.

The cost was measured against a control layout of the same sources with
the spare flops left tied (place and clock tree stages only):

.. list-table::
   :header-rows: 1

   * - clock tree
     - R26
     - control
     - R33
   * - slice: buffers (leaf)
     - 349 (283)
     - 349 (283)
     - 408 (337)
   * - slice: buffer area (um2)
     - 5,561
     - 5,561
     - 5,260
   * - slice: wire at the tree stage (um)
     - 46,804
     - 46,804
     - 48,738
   * - slice: latency range, slow (ps)
     - 1,218 to 1,346
     - 1,218 to 1,346
     - 1,187 to 1,310
   * - top ``core_clk``: buffers (leaf)
     - 1,475 (1,099)
     - 1,620 (1,111)
     - 1,660 (1,154)
   * - top ``core_clk``: buffer area (um2)
     - 27,817
     - 26,283
     - 26,438
   * - top ``core_clk``: wire at the tree stage (um)
     - 224,389
     - 226,267
     - 245,341
   * - top ``core_clk``: latency range, slow (ps)
     - 774 to 2,154
     - 961 to 2,357
     - 997 to 2,367
   * - top ``apb_clk``: buffers
     - 19
     - 19
     - 21

The slice's control repeats R26 exactly. The top's control differs from R26
by its placement alone, which moves the tree by more than the spares do.
Power at the typical corner (the timer's power report, clocks toggling at
their period, extracted wires of the final layouts):

.. list-table::
   :header-rows: 1

   * - clock power (mW)
     - slice R26
     - slice R33
     - top R26
     - top R33
   * - clock network, switching
     - 3.02
     - 3.03
     - 13.2
     - 15.4
   * - clock network, internal
     - 1.89
     - 1.71
     - 10.2
     - 7.4
   * - clock network, total
     - 4.91
     - 4.74
     - 23.4
     - 22.8
   * - spare flops' own clock pins
     - 0
     - 0.25
     - 0
     - 0.97

The spare flops cost about 4% more clock wire in the slice and 8% at the
top, 59 and 42 buffers, and about 1 mW of their own clock-pin power at the
top. The total clock power moves less than the spread between placements.

Slice clock pads
----------------

R26 left the slices' registers 52 to 122 ps after the top's own mean at the
slow corner and 37 to 95 ps after it at the fast one, by flat timing. The
``sg13g2_buf_2`` in front of each slice clock pin had been sized on an
earlier layout. Measured at the clock tree stage, the builder alone leaves
the slices early at the slow corner and about level at the fast one::

    slice clock pads: u_slice0 without a pad: slow -76.0 ps, fast +5.1 ps
    slice clock pads: u_slice1 without a pad: slow -117.7 ps, fast -30.5 ps
    slice clock pads: u_slice2 without a pad: slow -59.4 ps, fast +23.9 ps
    slice clock pads: u_slice3 without a pad: slow -96.1 ps, fast -8.9 ps

A buffer adds about twice as much delay at the slow corner as at the fast
one, so no pad levels both corners. The clock tree stage now tries no pad
and each of ``sg13g2_buf_1``, ``_2``, ``_4`` and ``_8`` in front of each
slice, measures the mean arrival at the slice's registers (pin arrival plus
the midpoint of the view's latency range) against the top's own mean at
both corners, and keeps the one with the smallest worse-corner offset. The
larger pads give a sharper edge at the slice pin, which shortens the view's
latency, so ``sg13g2_buf_8`` adds the least::

    slice clock pads: u_slice0 with sg13g2_buf_2: slow +48.1 ps, fast +56.2 ps
    slice clock pads: u_slice0 with sg13g2_buf_8: slow -2.8 ps, fast +38.1 ps
    slice clock pads: u_slice0 takes sg13g2_buf_8, 38.1 ps from the top's mean at the worse corner
    slice clock pads: u_slice1 takes sg13g2_buf_4, 17.8 ps from the top's mean at the worse corner
    slice clock pads: u_slice2 takes sg13g2_buf_8, 40.1 ps from the top's mean at the worse corner
    slice clock pads: u_slice3 takes sg13g2_buf_8, 25.8 ps from the top's mean at the worse corner

The flow writes the table of ``reports/9_cts_slice_clocks.txt`` at the tree
stage, and ``make slice-clocks-piautos_roc`` writes it for both modes on the
tree stage and the final database. Final database, ``func``:

.. list-table::
   :header-rows: 1

   * - slice, corner
     - late against the top's mean, R26 / R33 (ps)
     - setup into / out of the slice, R33 (ns)
     - hold into / out of the slice, R33 (ns)
   * - ``u_slice0``, slow
     - +133 / +22
     - +0.629 / +1.170
     - +0.563 / +0.502
   * - ``u_slice1``, slow
     - +68 / +39
     - +0.404 / +0.655
     - +0.546 / +0.502
   * - ``u_slice2``, slow
     - +123 / +63
     - +0.275 / +0.578
     - +0.528 / +0.502
   * - ``u_slice3``, slow
     - +137 / +48
     - +0.439 / +0.819
     - +0.539 / +0.494
   * - ``u_slice0``, fast
     - +95 / +43
     - +2.722 / +3.005
     - +0.169 / +0.195
   * - ``u_slice1``, fast
     - +48 / +28
     - +2.702 / +2.794
     - +0.185 / +0.157
   * - ``u_slice2``, fast
     - +75 / +74
     - +2.635 / +2.554
     - +0.138 / +0.197
   * - ``u_slice3``, fast
     - +106 / +60
     - +2.651 / +2.643
     - +0.152 / +0.188

The view's midpoint reads 10 to 14 ps later than the mean of the slice's
registers (1.099 ns against 1.087 ns behind the pin at the slow corner on
the slice's own layout). Flat timing, which reads the slices'
routed netlists, gives the balance directly::

    flat_timing func slow: slice registers' mean core_clk arrival against the top's own (2.205 ns): u_slice0 +0.008, u_slice1 +0.025, u_slice2 +0.050, u_slice3 +0.034 ns
    flat_timing func fast: slice registers' mean core_clk arrival against the top's own (0.910 ns): u_slice0 +0.032, u_slice1 +0.018, u_slice2 +0.064, u_slice3 +0.050 ns

The tree stage predicted -18 to +21 ps at the slow corner. After routing
the top's mean came 55 ps earlier, and so did the branches to ``u_slice0``
and ``u_slice1`` (42 and 37 ps), but the branches to ``u_slice2`` and
``u_slice3`` came 6 and 10 ps later. That difference between estimated and
routed clock wires is what remains.

Stage figures
-------------

Flow timer, setup WNS at the slow corner and hold WNS at the fast one (ns):

.. list-table::
   :header-rows: 1

   * - stage
     - slice R26
     - slice R33
     - top R26
     - top R33
   * - ``7_place``
     - +0.921 / -0.272
     - +0.919 / -0.269
     - -0.514 / +0.047
     - +0.345 / +0.047
   * - ``9_cts``
     - +0.710 / +0.100
     - +0.676 / +0.101
     - +0.280 / +0.050
     - +0.207 / +0.050
   * - ``10_route``
     - +0.720 / +0.064
     - +0.609 / +0.072
     - +0.238 / +0.053
     - +0.405 / +0.048
   * - ``11_shift``
     -
     -
     - +1.743 / +0.053
     - +2.065 / +0.069
   * - ``11_eco``
     - +0.707 / +0.104
     - +0.595 / +0.126
     - +0.225 / +0.053
     - +0.275 / +0.069
   * - flat timing ``func``, setup slow / hold fast
     -
     -
     - +0.238 / +0.054
     - +0.277 / +0.069
   * - sign-off ``equiv,slack,electrical``
     - +0.765 / +0.133
     - +0.607 / +0.143
     - +0.301 / +0.063
     - +0.329 / +0.107
   * - builder's skew, ``core_clk`` (ps)
     - 127
     - 123
     - 147
     - 121
   * - global-route overflow entering detailed routing (tracks)
     - 40
     - 33
     - 512
     - 821
   * - cell area at ``11_eco`` (um2)
     - 223,485
     - 221,986
     - 973,632
     - 984,934

Every flat timing run passes in both modes and corners, and the boundary
agrees with the views within 20 ps. Both levels route with no router or
antenna violation. The slice's worst setup path is now an
SRAM read into ``g_link[0].u_queue.read_word[11]`` through a
``sg13g2_buf_1`` that repair left on 47 fF, a change of placement, not of
the clock.

What failed or was not checked
------------------------------

- The spare check (``check-spares-LEVEL``) fails ``spare_inputs`` at both
  levels, because it still asks for every spare input on a tie cell. It
  must accept a spare flop's clock on its domain's tree and its reset on the
  reset net, which ``check-spare-clocks-LEVEL`` checks.
- The slices' registers still arrive 8 to 50 ps late at the slow corner and
  18 to 64 ps late at the fast one.
- The top entered detailed routing with 821 tracks of overflow, against 512
  in R26, with 19 mm more clock wire in the strip.
- The whole sign-off, the clock and crossing checks of sign-off, DRC, LVS,
  antennas, power, the scan shift and reset runs and the net-delay figure
  were not run on these layouts.
