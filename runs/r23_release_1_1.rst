R23 release run of 752b028 and the SRAM pairs' spacing
======================================================

A fresh clone of commit ``752b028`` with an empty build folder: both levels
from synthesis to GDS on 6 threads (566 s), the whole sign-off of each level
with ``--record`` (311 s for the slice, 785 s for the top), the project's own
checks and their bad cases, ``make handoff`` (29 s), then ``signoff run
signoff/LEVEL.toml --release`` at both levels (199 s and 781 s). Everything
passed but the net-delay figure, as listed in ``signoff/pending``::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS link_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS piautos_roc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS link_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS piautos_roc: 30 passed; not applicable: lock, frozen, rebuilt, faults

On the same clone ``make mutant-miters`` proved both survivors that R15 had
left (three proofs), ``make mutant-proofs`` proved the other five again, and
``make check-slice-input`` passed the testbench's 12 runs with the slice
input rule bound in (633 s in all).

The top's DRC with the kit's extra rules ran on a second clean clone, of
commit ``2a61a56``, whose layout equals this one (the routed DEF of both
levels byte for byte, the GDS files but for the dates of their records).
That clone had run no sign-off of the slice, so the top's DRC read the slice
and its SRAMs flat, where the whole runs read them as black boxes. It
failed::

    FAIL  drc          3 of 5 items passed, 6447 s
            fail rule/M2.b: 8272 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (3693.59, 620.23) in piautos_roc, (3925.07, 620.23) in piautos_roc, (3902.97, 620.23) in piautos_roc and 8269 more
            fail rule/NW.b: 32 of '5.1.NW.b : Min. NWell space or notch (same net). NWell regions separated by less than this value will be merged. is 0.62 um' at (461.62, 242.23) in piautos_roc, (3225.99, 620.23) in piautos_roc, (878.12, 620.23) in piautos_roc and 29 more

Cause and fix
-------------

Every marker lies on one of two lines in each slice, y = 205.01 and
583.01 um in the slice, where the two SRAMs of a back-to-back pair abut
(markers at 242.23 and 620.23 um at the top). The shapes are the SRAMs' own
Metal2 and NWell along their facing edges, 0.06 um apart across the
boundary (``RM_IHPSG13_2P_BITKIT_TAP`` and ``RM_IHPSG13_2P_BITKIT_16x2_SRAM``
cells). The pairs have abutted since the first floorplan (R02). The slice's
own DRC reads each SRAM as a black box, and the top's whole run reads the
slice as one once the slice has passed, so no earlier run saw the SRAMs'
shapes side by side. Release 1.0's extra-rules run (R17) read the slice as a
black box too.

A check of the slice GDS alone, with the two rules applied to the shapes
within 3 um of each boundary, gave the same counts (1,034 Metal2 pairs and 4
NWell pairs a boundary) on this layout. Commit ``18121f5`` set the SRAMs of
a pair 0.84 um apart, two horizontal tracks. The same check then found
none, but the slice's own sign-off DRC did::

    FAIL  drc          3 of 4 items passed, 284 s
            fail rule/NW.b1: 264 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (839.24, 583.43) in link_slice, (553.69, 583.43) in link_slice, (835.69, 583.43) in link_slice and 261 more

Apart, the two SRAMs' NWells count as regions of different nets, which need
1.8 um of PWell between them. Commit ``284ecbd`` sets the pairs 2.52 um
apart, six horizontal tracks, and the slice's DRC passes. R24 is the release
run of that layout.

Figures of this layout, for the record: sign-off setup and hold
+0.680 / +0.143 ns (slice), +0.522 / +0.065 ns (top); net delay 7.6% and 7
nets beyond 25% (slice), 9.5% and 44 (top); WNS gap 0.011 and 0.111 ns.
