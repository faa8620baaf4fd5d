R17 release 1.0
===============

A fresh clone of commit ``c9b636a`` with an empty build folder, on 15
cores: ``make signoff`` (both levels from synthesis to GDS, the whole
sign-off of each level against ``runs/signoff.csv`` as R16 recorded it, the
project's own checks and their bad cases), then ``make handoff``, then
``signoff run signoff/LEVEL.toml --release`` for each level. The release
commit adds only this record, the README and the fix to ``make handoff``
below; the design, flow and constraints are those of ``c9b636a``.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS link_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS piautos_roc: 30 passed; not applicable: lock, frozen, rebuilt, faults
    FAIL correlation link_slice: mean net delay error 7.1%, 11 nets beyond 25%, WNS gap 0.132 ns, 0 new failing endpoints
    FAIL correlation piautos_roc: mean net delay error 9.9%, 63 nets beyond 25%, WNS gap 0.016 ns, 0 new failing endpoints
    == make signoff rc=2 1763 s

    SIGNOFF PASS link_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults        (--release, 220 s)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS piautos_roc: 30 passed; not applicable: lock, frozen, rebuilt, faults               (--release, 900 s)

``make signoff`` rebuilt the layouts of R16 figure for figure, and the record
check found every recorded figure within its 2%. It ended with exit 2,
because the project's net-delay check fails at both levels, the one item in
``signoff/pending``. Every other own check passed with the figures of R16
(scan shift, reset, TopMetal2 spacing, flat timing in both modes), and every
bad case was rejected for its own reason. The lock check has nothing to
compare in a clone outside the project's folder; ``signoff lock`` in the
project's checkout passes (2 of 2 locked files equal).

``make handoff`` failed at first (``No rule to make target
'/link_slice.lef'``): its rules still named the slice's routed views by a
variable that the flow library had renamed. With the two-line fix
(``8bd1230``, ``a8e4b73``) pulled into the same clone, it built and read back
the views of both levels in 34 s::

    PASS handoff views: link_slice 670 pins, piautos_roc 1127 pins, LEF and Liberty agree at slow fast
    PASS handoff link_slice func: link_slice.v, 11156 instances of 48 cells linked (0 slices), link_slice.func.sdc read
    PASS handoff piautos_roc func: piautos_roc.v, 56255 instances of 56 cells linked (4 slices), piautos_roc.func.sdc read
    PASS handoff piautos_roc shift: piautos_roc.v, 56255 instances of 56 cells linked (4 slices), piautos_roc.shift.sdc read
    PASS handoff piautos_roc func: piautos_roc.pg.v, 155008 instances of 60 cells linked (4 slices), piautos_roc.func.sdc read
    check-handoff-bad: rejected as expected

The manifests name commit ``a8e4b73`` and a tree with four changed paths,
which are this run's own log files in the clone's root. The top's GDS has
SHA-256 ``08a87d5a...ec61fe7b`` (96,728,260 bytes).

Figures against the README:

.. list-table::
   :header-rows: 1

   * - figure
     - README (R16)
     - R17
   * - sign-off setup / hold, slice (ns)
     - +0.775 / +0.130
     - within the record's 2%, record passed
   * - sign-off setup / hold, top (ns)
     - +0.145 / +0.076
     - within the record's 2%, record passed
   * - net delay, slice
     - 7.1%, 11 beyond 25%
     - 7.1%, 11 beyond 25%
   * - net delay, top
     - 9.9%, 63 beyond 25%
     - 9.9%, 63 beyond 25%
   * - WNS gap, slice / top
     - 0.132 / 0.016 ns
     - 0.132 / 0.016 ns
   * - flat timing, func setup / hold
     - +0.065 / +0.005 ns
     - +0.065 / +0.005 ns

Open at the release, and why:

- The net-delay flow figure, at both levels (``signoff/pending``; R13, R14).
  The design is therefore not signed off by the specification's rule,
  although the sign-off command passes every check at both levels.
- Two surviving mutants without a proof (R15).
- The kit's extra DRC rules on the top's GDS: the release leaves them out,
  as a release of over 10,000 cells does. A DRC-only run with them on the
  same layout (R16's GDS) was still running when this record was written.
- Metal density, checked at neither level, because the GDS carries no fill.

The DRC-only run with the extra rules was started again on this clone's
GDS (``make signoff-extra-rules``) after the release and passed in
4,637 s::

    PASS  drc          3 of 3 items passed, 4637 s
            note: black boxes, not checked inside: link_slice (passed in build/signoff/link_slice/report.json)
            note: density was not checked

The deck ran its 862 rules with no violation.
