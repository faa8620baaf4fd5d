R15 surviving mutants: draws repeated, five proved equal
=========================================================

The mutants check was run twice on the RTL and testbench of R12, unchanged
since: once alone at each level (``signoff run ... --only
design,bench,mutants`` on commit ``57db9af``) and once inside ``make bench``
(commit ``bdf4f8d``, lock, design, bench, coverage and mutants, which
passed at both levels). Both draws held the same mutants with the same
verdicts, line for line in ``mutants.csv``. Only the run that caught each
mutant first differs, as the runs go in parallel. The figures are those of
R12:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - link_slice
     - 30 of 30
     - 19 of 20
     - 98
   * - piautos_roc
     - 27 of 30
     - 17 of 20
     - 3, 4, 10, 91, 98, 104

The survivors are the seven that Verification, section Mutants, listed after
R12. Five are lost resets of registers that reload within a few edges of a
reset, and two rewrite a boundary FIFO field with the value that it already
holds, or in an entry that is not in use. No stimulus within the
specification reaches them, so we compared each mutant with the RTL in the
equivalence checker's reset mode instead (``make mutant-proofs``, 3 threads;
the whole lines are in Verification, section Mutants):

::

    PASS mutant_proof queue_head_valid_no_reset at link_slice: EQUIVALENT (exit 0) ... (26.1 s)
    PASS mutant_proof queue_end_write_valid at link_slice: EQUIVALENT (exit 0) ... (25.8 s)
    PASS mutant_proof intake_request_valid_no_reset at intake_reset_path: EQUIVALENT (exit 0) ... (37.8 s)
    PASS mutant_proof queue_write_open_no_reset at slice_reset_path: EQUIVALENT (exit 0) ... (41.6 s)
    PASS mutant_proof intake_reserved_no_reset at piautos_roc: EQUIVALENT (exit 0) ... (6.9 s)
    FAIL mutant_proof queue_region_write_open at link_slice: NOT-EQUIVALENT (exit 1) ... (4.2 s)

The open two:

- Top 10, ``sent_line`` never reset, ended without an answer at the top
  (``INCONCLUSIVE (exit 2)``, the search for a relation stopped at 511 s of
  a 600 s budget) and after 640 s in a harness of the allocator, the
  committed counts and the settings handshake.
- Slice 98, ``region_next`` with ``write_open`` stuck at 1, is not equal at
  the slice's own ports. The checker's difference is a ninth grant on the
  edge that pops the head frame, which the top's allocator never makes. At
  the top with the four slices in it the search stopped without an answer::

      tclsh tools/mutant_proof.tcl tests/cases/mutants/queue_region_write_open.patch \
        build/checks/mutant_proofs/queue_region_write_open_top --top piautos_roc \
        --box status_counters --box apb_slave --box command_sync --box backbone \
        --clock core_clk --clock apb_clk --reset core_rst_n --reset apb_rst_n \
        --hold scan_en --hold test_mode --unset coupled --race hold --threads 3 --budget 600
      FAIL mutant_proof queue_region_write_open at piautos_roc: INCONCLUSIVE (exit 2): budget-exhausted
        the search for a relation used up its share at 521 s; no-proof no relation between the
        registers was found (521.7 s)

The first attempts also showed what a proof of a lost reset needs. At the
ports of an intake or a slice alone, a reset pulse between two clock edges
leaves the register at its old value, and the checker found that difference
for ``write_open``. Behind the top's reset synchronizer the reset spans at
least two edges, and the harnesses ``intake_reset_path`` and
``slice_reset_path`` were proved. With only the slices as boxes, the top was
still searching for ``request_valid_q`` after 15 minutes, and with more
boxes it ended without a relation between the registers. The difference
that the checker reported for ``sent_line`` in the harness with ``race:
free`` came with a reset that fell at the instant of a clock edge, while the
delay lines and the settings-valid flag were equal in both designs. With
``race: hold`` it found no difference.

The bad case, the slice with a queue word count that has lost its reset, was
rejected::

    FAIL mutant_proof queue_words_no_reset at link_slice: NOT-EQUIVALENT (exit 1) (2.5 s)
    check-mutant-proof-bad: rejected as expected
