R44 release 2.0 built and signed off from its commit
=====================================================

``make release-2.0`` checked out ``812b08a`` ("Release 2.0") into a work tree
under ``build/releases/2.0`` and ran its own ``make signoff`` there, with the
checks' folder passed as an absolute path (``mk/releases.mk``), since the
strict antenna check of that commit hands KLayout a report path that it
reads from the deck's folder (R42 record). The whole run took 125 minutes
on 6 layout threads, beside other work.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - final DEFs of both levels, both netlists
     - byte-equal to R42's
   * - filled GDS of both levels
     - equal to R42's by ``strmcmp`` (the files differ in their header dates)
   * - sign-off, slice / top
     - SIGNOFF PASS, 29 checks, +0.741 / +0.126 ns / SIGNOFF PASS, 30
       checks, +0.157 / +0.055 ns
   * - the kit's density rules
     - open on the rows that release 2.0 lists (slice M2.j, TM2.c; top M2.j,
       M3.j, M4.j and five M2Fil.h windows)
   * - own checks
     - pass, the strict antenna reading included (no marker in 31 rules at
       either level), but for the net-delay figure at both levels (slice
       7.1% and 8 nets, top 17.9% and 241 nets, as at the release); every
       bad case fails as it must

``make release-2.0`` therefore ends as ``make release-1.1`` and ``make
release-1.2`` do, on its own open net-delay figure. The work tree's top is
the start of release 2.1's ``[frozen]`` comparison (``make
signoff-frozen-2.0``).

.. code-block:: text

   SIGNOFF PASS link_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS piautos_roc: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS antenna_strict piautos_roc: no marker in 31 rules; Ant.b at 220, no net counted as protected
   FAIL correlation piautos_roc: mean net delay error 17.9%, 241 nets beyond 25%, WNS gap 0.049 ns, 0 new failing endpoints

The lock check is not applicable in the work tree, which has no copy of the
locked limits beside it; its limit files are those of ``812b08a``.
