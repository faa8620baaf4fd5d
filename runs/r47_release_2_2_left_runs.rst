R47 release 2.2: the runs that R46 left out
===========================================

R46 signed off release 2.2 but left out the runs that need release 2.0
built beside it, the top's extra-rules DRC and the mutant miters. R47 ran
them on R46's layout, after the plan's and the integration notes' wording
changes of commit ``4cde6ad`` and the testbench's ``test=leave_eligible``
of commit ``3fbb272``. No RTL, constraint or layout file changed after R46.

Build folder
------------

The working tree's build folder started as a copy of R46's clean-clone
build. Make, which redoes a stage when its inputs' content changes, ran
synthesis again with the same netlist, so no layout stage ran, and wrote
the GDS and fill of both levels again. Both filled GDS are equal to R46's
by ``strmcmp`` and both ``12_fill.def`` are byte-equal to R46's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff-extra-rules`` on the top's filled GDS
     - PASS, 3 of 3 items, no marker in any of the nine reports, 12,732 s
       (with release 2.0's build and CI beside it for most of the time)
   * - ``make release-2.0`` (commit ``812b08a`` in a work tree)
     - SIGNOFF PASS at both levels (slice +0.741 / +0.126 ns, top +0.157 /
       +0.055 ns, as R44); exit 2 on its own open net-delay figures
       (slice 7.1% and 8 nets, top 17.9% and 241 nets), as at its release;
       every bad case rejected; 8,703 s
   * - ``make signoff-frozen-2.0``
     - PASS, 4 of 4 items (ports, pin shapes, pin order, outline), 158 s
   * - ``make handoff-2.0``, then ``make handoff``
     - every view of both levels written and read back; against release
       2.0 every view of the slice is unchanged and every view of the top
       changed; manifests at ``3fbb272``, tree clean
   * - ``make mutant-miters``, ``make check-mutant-miter-bad``
     - the three miters pass (19 s, 15 s, 482 s); the bad case is rejected
   * - CI from clean clones
     - ``4cde6ad``: passed, 1,674 s; ``3fbb272``: passed, 2,073 s (beside
       the extra-rules DRC)

Excerpts:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12732 s
   PASS  frozen       4 of 4 items passed, 158 s
   SIGNOFF PASS link_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS piautos_roc: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS handoff views: link_slice 670 pins, piautos_roc 1127 pins, LEF and Liberty agree at slow fast
   PASS mutant_miter committed_sent_line_no_reset
   PASS mutant_miter allocator_idle
   PASS mutant_miter queue_region_write_open

The first two ``SIGNOFF PASS`` lines are release 2.0's, from its own work
tree.

Test for review finding C1
--------------------------

``+test=leave_eligible +seed=15`` passes on release 2.2's RTL (8,498
cycles, 64 starts compared with the grant order, 7 granted to window
links). ``make mutants-rank`` in CI catches each of the three new mutants
and the seven earlier ones, and the copy without a mutant passes. The 16
runs of sign-off's bench give the same port values in every cycle as
before the reference model's change, so R46's bench figures stand.

Not done
--------

- ``make signoff`` was not run again: nothing that it reads changed, and
  R46's run stands.
- The new test is not an extra bench of sign-off.
