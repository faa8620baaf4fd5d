R41 release run of ``fed0cdc``: two pins over the transition limit
==================================================================

A clean clone of commit ``fed0cdc`` (R40's fixes) was laid out with ``make
final-link_slice top-final`` on 6 threads (1,385 s, fill included). Every
final DEF was byte-equal to R40's adopted layout (x3), and ``strmcmp``
found the filled GDS of both levels equal to x3's.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off, slice, ``--record``
     - SIGNOFF PASS, +0.741 / +0.126 ns, the slice as in R37
   * - own checks, both levels and the bad cases
     - all pass but the net-delay figure at both levels (slice 7.1%, 8
       nets; top 17.9%, 241 nets); WNS gap 0.053 / 0.049 ns; spare clocks
       at the top pass (worst slew 150 ps, offset -136 ps); every bad case
       fails as it must
   * - sign-off, top, ``--record``
     - SIGNOFF FAIL on ``electrical`` alone (28 checks passed): at the slow
       corner in both modes, ``rebuffer5194/A`` at 1.003 ns and
       ``rebuffer5197/A`` at 1.001 ns of slew against the constraints'
       1.0 ns

The two pins are the loads of ``net5198``, a piece of the broadcast bit
``bcast_data[432]`` to slices 0 and 1: an ``sg13g2_inv_8`` at x 2,481 um
drives 1,040 um of wire to two inverters at x 1,444 and 1,477 um (0.431 pF).
The route stage repairs the transition limits on the global routes; the ECO
rounds on the extracted wires repaired setup and hold only, so nothing
mended a net that the detailed routes made slower than its global route.

Commit ``a0c4c1b`` adds ``repair_design`` with 5% of each limit in hand to
every ECO round (``flow/common/eco.tcl``). Laid out again in a work tree,
the top's shift round found 7 pins within the margin and resized 14 cells
and added 12 buffers, the functional round found none, and ``signoff run
--only slack,electrical`` passed both (19 of 19 electrical items). The
slice's final DEF is unchanged by it. The rest of the run (density,
hand-off, release runs) was stopped, and R42 is the release run of
``a0c4c1b``.

The top's DRC with the kit's extra rules had been started on x3's filled GDS
as soon as that layout was adopted; it was stopped unfinished after about 80
minutes, when the ECO change made a new GDS, and started again on the new
layout (R42).
