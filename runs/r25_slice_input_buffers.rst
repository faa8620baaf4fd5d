R25 slice input buffers and the top's repair price
==================================================

On the layout of release 1.1's first landing (R24) the flat timing check
failed in ``shift``: through the slice views the hold of ``scan_in[2]`` read
up to 133 ps better than flat, at three of the four slices::

    FAIL flat_timing shift slow: 4 slices flat, setup 2.187 ns, hold 0.216 ns; 3 slice pins disagree with the views, such as u_slice1/scan_in[2] (min) reads 0.133 ns better through the views

All layouts of this run were built on 6 threads from R24's synthesis, each
level from placement onwards, and read by the flat timing check, the flow
figures and the spare check.

Cause
-----

The slice fed its inputs straight to their loads. Chain 2 starts at a flop
495 um from ``scan_in[2]``, and the router took 1,173 um to get there, so
the pin carried 0.236 pF in the slow view, the largest of any timed pin.
The view lumps that wire into the pin's capacitance. The top drives the pin
through a hold buffer (``sg13g2_buf_2``), whose delay into a lumped 0.24 pF
is 0.62 ns at the slow corner, against less in flat timing, where the
wire's resistance shields part of its capacitance from the driver. The
data arrives later through the view, and hold reads better::

    views  hold28964/X (sg13g2_buf_2)  cap 0.2390  slew 0.616  delay 0.620   slack +0.592
    flat   the same path                                                      slack +0.459

R18 measured the same effect at 14 to 16 ps on ``alloc_start`` and
``link_lock[2]``, whose wires are shorter and whose drivers are stronger.

Fix
---

Every slice input but the clock now drives one buffer beside its pin
(``buffer_ports -inputs`` after the spare cells in ``flow/link_slice/
place.tcl``), as the top's ports already do. ``test_mode`` is constant in
both modes and is left out. The wire behind each pin is then inside the
view's arcs, and the pin's load is one buffer's input:
``scan_in[2]`` went from 0.236 to 0.018 pF, and the largest timed pin load
is 0.051 pF (``alloc_region[2]``, whose buffer stands 0.3 mm into the
slice).

A second variant buffered only the 43 inputs whose loads lay more than
200 um from the pin after global placement (B below). It agreed as well,
but it leaves the agreement to the placement of the day, since a routed
detour can still lengthen an unbuffered wire 2.4 times, as it did here.

On the first layout with the buffers (A) the top's spare check failed::

    FAIL spare_reach: 51948 cells in the area, 1 beyond 145 um of a whole group, worst 145.5 um (rebuffer5010)

The top's spare area starts at 893.94 um, inside its lowest strip row
(892.08 to 895.86 um). The spare script took only rows wholly inside the
area, while the check counts a cell by its centre, so cells of that row
were never covered. A row now belongs to the area by its centre
(``flow/common/spares.tcl``). The slice's area holds whole rows and is
unchanged.

With these two changes (A2) the top's flow timer read the routed top at
-0.032 ns before the ECO, and 14 endpoints failed only after routing. The
repair on global routes had stopped 0.12 ns short of its margin, on the
intake and admission paths of about 40 gates. The repair's log said that
it could not repair every setup violation, that room was not short (108.5%
of the cells' area free), and that at that slack 1% of the period was worth
2.7% of area, so further steps gained less than they cost.

The top's core is 48% used, so area is cheap there. With the repair's price
raised to 20% of area for 1% of period at every top stage and ECO round
(D), the routed top kept +0.238 ns. The price is a setting of the layout
tool and stands in ``tools/layout_stage.tcl``; the flow applies it when a
stage opens its database.

A tighter slew limit for every repair (60% of the library's 2.507 ns, C)
was also tried, since the worst-predicted paths of R24 and B ran through
weak gates (``sg13g2_nor4_1``, ``sg13g2_nand4_1``) with slews of 1.55 to
1.75 ns. It buffered the strip's long nets much as R22's repeaters did, and
did as badly: 101 of the top's nets beyond 25%, and flat setup at
-0.018 ns. It was not adopted.

Results
-------

Figures of the flat timing check (setup at the slow corner, hold at the fast
one, both modes) and of the flow figures; the slice is the same layout in
A, A2 and D:

.. list-table::
   :header-rows: 1

   * - layout
     - views against flat, worst pin
     - flat setup / hold (ns)
     - slice: mean, beyond 25%, WNS gap
     - top: mean, beyond 25%, WNS gap, new failing endpoints
     - top routed WNS before ECO (ns), overflow entering detailed routing
   * - R24, released
     - 133 ps (``scan_in[2]``), failed
     - +0.121 / +0.053
     - 8.8%, 11, 0.137
     - 9.7%, 47, 0.185, 0
     - +0.040, 1,897
   * - A, every input buffered
     - within 20 ps
     - +0.072 / +0.037
     - 8.6%, 21, 0.061
     - 10.1%, 50, 0.043, 0
     - +0.075, not kept
   * - B, 43 far inputs buffered
     - within 20 ps
     - +0.061 / +0.057
     - 8.8%, 14, 0.470
     - 9.2%, 59, 0.024, 0
     - +0.062, not kept
   * - C, A2 with a 60% slew margin
     - within 20 ps
     - -0.018 / +0.066
     - 8.8%, 19, 0.016
     - 11.6%, 101, 0.105, 1
     - -0.022, not kept
   * - A2, A with the spare rows
     - within 20 ps
     - +0.049 / +0.057
     - 8.6%, 21, 0.061
     - 10.4%, 61, 0.140, 14
     - -0.032, 1,185
   * - D, A2 with the top's repair price (adopted)
     - 1.2 ps
     - +0.238 / +0.054
     - 8.6%, 21, 0.061
     - 10.2%, 49, 0.058, 0
     - +0.238, 512

B's slice missed the WNS figure because its clock tree stage read a clock
gate's enable (``g_link[2].u_write_gate``) through an ``sg13g2_nand4_1``
driving 0.09 pF at 0.28 ns of slack, which routed at 0.97 ns. With every
input buffered the slice's count of nets beyond 25% rose from 11 to 21;
most of the new ones are detoured nets read low (routed up to twice their
placed length), and none is an input buffer's but one.

D is adopted. The net-delay figure still misses at both levels, now also on
the top's mean (10.2%). The release run R26 rebuilds this flow from a clean
clone.

Not checked here: sign-off, which R26 runs, and the extra-rules DRC of the
top.
