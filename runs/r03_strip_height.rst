R03 strip height from global routes of the top floorplan
========================================================

The plan sized the top strip by tracks, 329 um, for 544 broadcast wires and
about 240 others in half of the Metal3 and Metal5 tracks. The top's netlist
came out at 37,083 to 37,489 cells while its RTL settled (the routes ran on
the tree before commit ``75e3950``), 2.5 times the estimate, so the strip was checked by
global routes of the placed top with the slices as macros.

.. list-table::
   :header-rows: 1

   * - strip
     - top cells in strip rows
     - overflow
     - worst column, Metal3 and Metal5 use
   * - 329.28 um, tracks rule
     - 56.6%
     - 97,365
     - 89.0%
   * - 347.73 um, 50%
     - 50%
     - 105,364
     - 83.8%
   * - 484.42 um, 40%
     - 40.0%
     - 2,536
     - 73.5%

About 1,300 to 1,700 nets cross the busiest column, against 784 planned. The
broadcast makes about half. The rest are the allocator, admission and
committed-word logic, and intake data pulled from the pins towards the
centre. The outline calculation now holds the top's cells at 40% of the strip
rows, which gives a 484.42 um strip and a 4,104.96 x 1,368.36 um die, still
3:1. The change went through the design review as B3.

Open: placing each intake's data path under its region's pins would remove
the second crossing of the region data and should let the strip shrink again
before RTL freeze.
