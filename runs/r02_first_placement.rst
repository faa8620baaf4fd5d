R02 first placement of both levels
==================================

The slice was placed from the trial netlist of R01 (the tree before commit
``75e3950``; the top's netlist then had 37,489 cells) on the floorplan of
the Floorplan note: flops swapped to scan flops after the floorplan, chains
stitched after the first global placement, then timing-driven placement and
repair. The top was placed with the slice's placed views as four macros.

Figures are from the placed designs, slow corner with 5% derate and 0.2 ns
setup uncertainty, clocks ideal:

.. list-table::
   :header-rows: 1

   * - level
     - utilization
     - setup WNS
     - TNS
     - hold WNS (fast)
     - global-route overflow
   * - ``link_slice``
     - 50.1% start, 55.2% placed
     - +0.886 ns
     - 0
     - -0.263 ns
     - 14
   * - ``piautos_roc``
     - 40.0% of strip rows, 42.7% placed
     - +0.42 ns (``core_clk``)
     - 0
     - +0.046 ns
     - 2,536

Hold into the slice's SRAMs is left to the clock-tree stage, which repairs it
with the hold cells.

The top's first run reported -3.41 ns at ``u_apb.prdata_q[31]/SCD``. Chain 3
holds the ``apb_clk`` flops while the constraints put every scan port on
``core_clk``, so the timer compared the two clocks. The constraints now time
``scan_in[3]`` and ``scan_out[3]`` on ``apb_clk``. The ``core_clk`` figure above
excludes that path.

At global route the top's ``core_clk`` slack fell to -0.18 ns on an allocator
path. The top's intakes were not placed under their pins but pulled towards
the allocator at x = 2,000 to 3,600 um, which doubles the strip's data
wiring. Both are open.
