R19 the last two surviving mutants proved equal
================================================

Run R15 left two survivors of the sign-off draw without an answer: top
mutant 10, ``u_committed_words.sent_line`` never reset, and slice mutant 98,
``write_open`` stuck at 1 for ``region_next`` in ``g_link[1].u_queue``. The
RTL and the layout are those of release 1.0. This run adds a check of the
slice's input rule to the testbench, and proves both mutants equal to the
RTL with miters in the formal tools, where the equivalence checker had found
no proof.

Slice mutant 98 rewrites the region of the boundary FIFO entry at the tail
in every cycle without an open. That entry is in use only while the FIFO
holds 8 frames, and then it holds the head frame, whose region byte has
already gone out. The difference at the slice's own ports needs a ninth
grant on the edge that pops the head frame, which the top's allocator never
makes. We wrote that guarantee into the interface as the slice input rule
(no grant to a link that still takes a frame, none with 8 frames granted and
not yet counted as sent) and bound a check of it to every ``link_slice`` in
the testbench. Under the rule a ninth frame opens its entry at least 10
cycles after the head has left, so no stimulus that keeps the rule can show
the mutant, and we proved it equal at the slice's ports with the rule
assumed.

Top mutant 10 cannot show at the ports either. A core reset leaves the
synchronizer low for at least two edges, so the mutant's delay line keeps at
most two bits, which are shifted out two edges after the release. The
settings-valid flag rises no earlier than the third edge, and the allocator
grants nothing and receives nothing while it is low, so the counts that
differ are never read. The proof is split in two: the counts differ only
while nothing reads them, and the allocator ignores the counts then.

A first miter of the top mutant held two allocators, each with its counts.
The solver had not finished the base case at step 7 nor the induction after
25 minutes, and ABC's PDR stalled at frame 10, so the proof was split as
above: one allocator with both sets of counts, and a one-edge check of two
allocators from any state. The slice miter needed invariants of the boundary
FIFO and of the rule's frame count (tail at head plus count, frames in
flight between the grant and the count, no idle framer with 8 frames) before
its induction closed. A cover that the FIFO fills under the rule was
stopped unfinished after five minutes at step 23.

The sign-off's design check refused the bind in the testbench::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/roc_tb.sv:2051 bind link_slice

so the check stands in ``tb/slice_input_check.sv``, outside sign-off's bench
files, and ``make check-slice-input`` runs the 12 runs with it in the
simulator. ``make bench`` now runs it first.

Results
-------

::

    make check-slice-input       PASS slice_input for all 12 runs (about 21 s)
    make check-slice-input-bad   ERROR: ... slice input rule: slice_grants_tb.dut.u_input_check link 0 granted with 8 frames granted and not yet sent
                                 ERROR: ... slice input rule: slice_grants_tb.dut.u_input_check link 0 granted while it takes a frame of region 0
                                 check-slice-input-bad: rejected as expected
    make mutant-miter-committed_sent_line_no_reset
                                 successful proof by k-induction. DONE (PASS, rc=0)       (depth 4, closed at 2 steps, 7 s)
    make mutant-miter-allocator_idle
                                 DONE (PASS, rc=0)                                         (one edge from any state, 7 s)
    make mutant-miter-queue_region_write_open
                                 successful proof by k-induction. DONE (PASS, rc=0)       (depth 12 steps, closed at 5, 540 s)
    make check-mutant-miter-bad  failed assertion sent_line_counts ... sent_line_counts.sv:153 step 4
                                 check-mutant-miter-bad: rejected as expected

The sign-off's mutant check on both levels, ``signoff run signoff/LEVEL.toml
-j 2 --only design,bench,mutants --out build/signoff/mutants_LEVEL``, drew
the same mutants as R15 and gave the same verdicts, since neither the RTL nor
sign-off's bench changed:

::

    PASS  mutants      2 of 2 items passed, 216 s
            note: survivor 98 (control): rtl/link_queue.sv:104: g_link[1].u_queue.write_open stuck at 1 as the condition of 'if (write_open) begin', in the logic of g_link[1].u_queue.region_next
    PASS  mutants      2 of 2 items passed, 872 s
            note: survivor 10 (all): rtl/committed_words.sv:25: u_committed_words.sent_line is never reset

.. list-table::
   :header-rows: 1

   * - level
     - caught, all modules
     - caught, control logic
     - survivors
     - survivors without a proof
   * - ``link_slice``, R15
     - 30 of 30
     - 19 of 20
     - 98
     - 98
   * - ``link_slice``, R19
     - 30 of 30
     - 19 of 20
     - 98
     - none
   * - ``piautos_roc``, R15
     - 27 of 30
     - 17 of 20
     - 3, 4, 10, 91, 98, 104
     - 10
   * - ``piautos_roc``, R19
     - 27 of 30
     - 17 of 20
     - 3, 4, 10, 91, 98, 104
     - none

The testbench runs of ``make bench`` (``lock,design,bench,coverage,mutants``,
run here with ``-j 2`` into ``build/signoff/bench_LEVEL``) passed at both
levels, with the figures of R17: 4,000 link words per 1,000 cycles (3,000
with four links dead), a first-symbol latency of 9 cycles against the
specification's 12, and a backbone latency of exactly 2 cycles::

    PASS  bench        15 of 15 items passed, 137 s          (link_slice)
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  mutants      2 of 2 items passed, 223 s
    PASS  bench        16 of 16 items passed, 163 s          (piautos_roc)
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  mutants      2 of 2 items passed, 815 s

What is not checked
-------------------

- The sign-off's own count of survivors does not move, because its mutant
  check knows nothing of the proofs. The bars (26 of 30 and 14 of 20) are
  met at both levels as before.
- Sign-off's bench runs without the slice input check, as it refuses the
  bind. The check runs only in ``make check-slice-input``.
- The slice proof assumes the rule on the mutated link alone, leaves the
  queue SRAMs as boxes compared at their pins and models the kit's clock
  gate as a latch. The ``sent_line`` proof leaves the APB side of the
  settings handshake free and holds for ``test_mode`` low. In test mode a
  reset pulse between two edges bypasses the synchronizer, and the mutant's
  counts can then differ when the settings become valid.
- The formal cover that the FIFO fills under the rule did not finish. The
  testbench's ``fairness`` run reaches 8 frames of one link taken and not
  yet sent at its peak, and the check passes there, so the rule leaves the
  FIFO room to fill.
