R12 clean rebuild and sign-off, with the new testbench checks
=============================================================

``make signoff`` on a fresh clone of commit ``1d4e94f`` with an empty build
folder: both levels from synthesis to GDS, the whole sign-off of each level,
then the project's own checks and their bad cases. It took 28 minutes on
15 cores (the layout on 6 threads). The layouts came out equal to R09's,
figure for figure, and the record check compared every figure with
``runs/signoff.csv`` and passed::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS link_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    PASS  record       22 of 22 items passed
    SIGNOFF PASS piautos_roc: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's
folder; it passed in the runs of R10.

The testbench now checks the start character's cycle and the absence of fill
characters on every frame, and takes a core reset while the APB side is held
in reset (Verification note). The slice's draw lost two survivors:

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all
     - mutants caught, control
   * - link_slice, R10
     - 29 of 30
     - 18 of 20
   * - link_slice, R12
     - 30 of 30
     - 19 of 20
   * - piautos_roc, R10 and R12
     - 27 of 30
     - 17 of 20

Own checks, all as in R09: scan shift, reset, TopMetal2 spacing and flat
timing pass; the net-delay figure fails at both levels (7.3% and 14 nets in
the slice, 20.8% and 324 nets at the top); every bad case is rejected.
``make signoff`` therefore ends with an error, on those two checks alone.

The top's DRC with the kit's extra rules
----------------------------------------

``make signoff-extra-rules`` (commit ``b9bddc8``) ran the top's DRC alone with
the extra rules on the GDS of R09, which R12 rebuilt unchanged. It passed in
46 minutes, most of it one rule set on a single core::

    PASS  drc          3 of 3 items passed, 2776 s
            note: black boxes, not checked inside: link_slice (passed in .../link_slice/report.json)
            note: density was not checked

The slice's own run checks it with the extra rules. Density was checked at
neither level, since the layouts carry no metal fill.
