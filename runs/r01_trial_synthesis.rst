R01 trial synthesis and the links per slice
===========================================

Both levels were synthesized at the slow corner (1.08 V, 125 C) from commit
``75e3950``, with registers kept by name, instantiated clock gates kept, and the
technology set-up's cell list. ``LINKS_PER_SLICE`` was then set to 3 and 5 in a
scratch copy of the package and both levels synthesized again.

.. list-table::
   :header-rows: 1

   * - ``LINKS_PER_SLICE``
     - slice cells
     - top's own cells
     - total cells (top + 4 slices)
     - SRAMs
   * - 3
     - 5,665
     - 33,285
     - 55,945
     - 12
   * - 4
     - 7,295
     - 37,083
     - 66,263
     - 16
   * - 5
     - 8,945
     - 41,237
     - 77,017
     - 20

Cells are standard cells, without SRAMs and without the slice instances. The
planned total is 67,000, so we keep ``LINKS_PER_SLICE`` at 4 (737 cells short
of the plan, against 11,055 short with 3 and 10,017 over with 5).

The split differs from the estimate of 13,000 per slice and 15,000 in the top.
The slice holds 2,020 flops and its crossbar maps to 1,660 ``a22oi`` cells.
The top holds 7,661 flops: 3,584 in the counters and their snapshot bank, and
about 230 in each region's intake.

Timing before any layout repair, ideal clocks:

.. list-table::
   :header-rows: 1

   * - level
     - worst slack
     - worst path
   * - ``link_slice``
     - +1.20 ns
     - SRAM read clock to the registered read data
   * - ``piautos_roc``
     - -0.72 ns
     - intake skid read pointer to the expected frame ID (a 16-bit
       increment behind the skid's read mux)

The frame-ID path and the skid write path (region valid to the skid
registers, -0.68 ns) go back to the RTL for restructuring. The slice needs
nothing.
