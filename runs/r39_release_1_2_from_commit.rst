R39 release 1.2 built and signed off from its commit
====================================================

Release 2.0 carries Revision B in its RTL, so the tree no longer holds the
lock filter ECO's patches, configuration or make rules. Release 1.2 stays
reachable through ``make release-1.2``, which checks out commit ``1354daf``
into a work tree under ``build/releases/1.2`` with a build folder of its own,
and runs that commit's ``make signoff`` and ``make equiv-lock_filter``.

We ran it on the release 2.0 tree (commit ``345a16e`` with the integration
work of R30 to R35 beside it, which the target does not read), on a machine
shared with other layouts, at the commit's default of 6 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - R29 (release run)
     - R39 (from the commit)
   * - final DEF of the slice, of release 1.1's top and of the changed top
     - 
     - byte for byte equal to R29's (SHA-256 ``c7293164``, ``5eeca90f``, ``1acaca3f``)
   * - sign-off, slice
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
   * - sign-off, changed top
     - SIGNOFF PASS, setup +0.306 / hold +0.063 ns
     - SIGNOFF PASS, 31 passed, setup +0.305565 / hold +0.063237 ns (equal)
   * - ECO netlist against the patched RTL
     - EQUIVALENT
     - EQUIVALENT
   * - own checks
     - pass but the net-delay figure
     - pass but the net-delay figure (``check-correlation-link_slice``,
       8.6%, 21 nets beyond 25%), every bad case rejected

The target therefore ends with ``FAIL release 1.2: make signoff``, because
that release's ``make signoff`` fails on its open net-delay figure, as it did
at the release. Release 1.1 is reached the same way by ``make release-1.1``
(commit ``68d1c9a``).

``make release-1.1`` ran the same way from commit ``68d1c9a``. Its final
DEFs of both levels equal R26's (and R29's rebuild), and it gave SIGNOFF
PASS for the slice (+0.765 / +0.133 ns) and for release 1.1's top
(+0.301 / +0.063 ns), every bad case rejected, and ended on its open
net-delay figure at both levels (8.6% with 21 nets, 10.2% with 49), as at
its release.
