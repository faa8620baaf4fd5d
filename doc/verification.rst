Verification
============

The testbench (``tb/roc_tb.sv``) drives the 16 region streams, the link
locks and the APB port of ``piautos_roc`` and checks every delivered frame
against the reference model (``model/roc_model_pkg.sv``). The same 12 runs
serve both levels, because the slice is only ever driven through the top.
Sign-off runs them in Verilator on the RTL and on the netlists, and draws its
mutants against them.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
   * - ``workload``
     - sustained traffic on all 16 links, the throughput figure and the
       activity for power
   * - ``degraded``
     - the same with four links dead
   * - ``latency``
     - single frames on empty queues
   * - ``errors``
     - stray words, length and ID errors, a start inside an open frame
   * - ``mask_lock``
     - link mask and lock changes around simultaneous starts
   * - ``backpressure``
     - long frames that fill every queue, then short frames from every region
   * - ``apb``
     - every register, and transfers in the first cycles after an APB reset
   * - ``core_reset``, ``apb_reset``, ``resets_together``
     - each reset alone and both together, mid-frame
   * - ``random``
     - random traffic, link masks, locks and frame lengths
   * - ``fairness``
     - one live link at a time with every region waiting: the rotating
       order and the full boundary FIFO

Checks
------

Every frame must arrive whole on one live link, in order per region, with
its CRC, its 8b/10b coding and the counters that the model predicts. On top
of that:

- A start taken under a reservation shows its start character exactly
  9 cycles after the accepting edge on an idle link, or in the cycle after
  the link's previous end character. No start comes earlier.
- A frame whose words were all taken one per cycle carries no fill
  character (4n + 5 symbols).
- While the APB side is held in reset across a core reset, no start is
  taken, because the core holds no valid settings.

The slice input rule (Piautos-ROC interface, section Slice input rule) is
checked on every slice by ``tb/slice_input_check.sv``, which is bound to
``link_slice``. Sign-off's design check refuses a bind into the design
(``bench/inside``), so sign-off's bench leaves it out, and ``make
check-slice-input`` repeats the 12 runs with it in the simulator. All 12
passed in runs R19 and R26. ``make check-slice-input-bad`` drives a lone slice with
one-word frames granted to one link in consecutive cycles: eight must pass,
and the check must reject a ninth, and a second grant while the first frame
is still open.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and runs the 12 testbench runs on each. The draw follows the
text of each expression, so it does not move while the RTL stays as it is.
Draws on the same RTL and testbench (runs R15 and R19) gave the same
mutants with the same verdicts, and the same figures as R12:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``link_slice``
     - 30 of 30 caught, 2 more proved equal by sign-off and redrawn
     - 19 of 20 caught, 1 more set aside (a queue SRAM's idle pins) and
       redrawn
   * - ``piautos_roc``
     - 27 of 30 caught, 1 more set aside (a clock gate's test pin) and
       redrawn
     - 17 of 20 caught

Two earlier survivors of the slice, a write gate clocked on the wrong edge
and a framer that waits when it need not, are caught since R12 by the first
two checks above.

Seven mutants survive. Five are registers that have lost their reset. While
a reset is low the clocks and clock gates keep running, and each of these
registers reloads from registers that the reset holds, so it is back at its
reset value within a few edges of a reset that meets the minimum length.
The other two rewrite a boundary FIFO field with the value that it already
holds, or in an entry that is not in use. No stimulus within the
specification shows any of them at the ports, so no test can kill them, and
we prove each of them equal to the RTL instead. The equivalence checker
proves five. For the other two it found no answer, and a miter in the formal
tools proves them (below). A proof at the slice's ports covers the mutant in
any of the four slices.

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - compared at the ports of
     - result
   * - top, 4
     - ``u_slice3.g_link[0].u_queue.head_valid`` never reset
     - ``link_slice``, with link 0 mutated
     - proved equal
   * - top, 91
     - ``write_valid`` stuck at 1 for ``end_next[last_index]`` in
       ``u_slice2.g_link[3].u_queue``
     - ``link_slice``, with link 3 mutated
     - proved equal
   * - top, 3
     - ``g_intake[3].u_intake.request_valid_q`` never reset
     - ``intake_reset_path``: one intake behind the core reset synchronizer
     - proved equal
   * - top, 104
     - ``u_slice0.g_link[2].u_queue.write_open`` never reset
     - ``slice_reset_path``: one slice behind the core reset synchronizer,
       with link 2 mutated
     - proved equal
   * - top, 98
     - ``g_intake[15].u_intake.reserved_q`` never reset
     - ``piautos_roc`` with the slices, counters, APB slave, command
       handshake and backbone as boxes, with region 15 mutated
     - proved equal
   * - top, 10
     - ``u_committed_words.sent_line`` never reset
     - the allocator with its committed counts and the settings handshake,
       in two miters
     - proved equal (run R19)
   * - slice, 98
     - ``write_open`` stuck at 1 for ``region_next`` in
       ``g_link[1].u_queue``
     - ``link_slice`` beside its mutant, under the slice input rule
     - proved equal (run R19)

Proofs
~~~~~~

Each mutant is a patch in ``tests/cases/mutants/`` that changes a copy of
``rtl/`` and touches only the drawn instance, which a parameter selects. The
intake harness holds a single intake, which stands for any of the 16, so its
patch changes the module itself. The original and the mutant are elaborated
alike and compared in the checker's reset mode: both start from reset, and
from then on every input, the resets included, is free. A proof therefore covers
a reset pulse of any length at any time. ``scan_en`` is held low, and so is
``test_mode`` wherever the top's reset synchronizer is part of the unit, as
in functional operation. A module left as a box is compared at its pins, so
a difference that reaches a slice, the counters or the APB slave fails the
proof as it would at a port.

.. list-table::
   :header-rows: 1

   * - make target (``mutant-proof-`` and the patch's name)
     - result
     - checker options
     - time
   * - ``queue_head_valid_no_reset``
     - ``EQUIVALENT (exit 0)``
     -
     - 26.1 s
   * - ``queue_end_write_valid``
     - ``EQUIVALENT (exit 0)``
     -
     - 25.8 s
   * - ``intake_request_valid_no_reset``
     - ``EQUIVALENT (exit 0)``
     -
     - 37.8 s
   * - ``queue_write_open_no_reset``
     - ``EQUIVALENT (exit 0)``
     - ``unset_registers: coupled``, ``race: hold``
     - 41.6 s
   * - ``intake_reserved_no_reset``
     - ``EQUIVALENT (exit 0)``
     - ``unset_registers: coupled``, ``race: hold``, ``control_rule: off``
     - 6.9 s
   * - ``committed_sent_line_no_reset``
     - ``INCONCLUSIVE (exit 2)``, budget used up
     - ``unset_registers: coupled``, ``race: hold``, ``control_rule: off``
     - 512.9 s
   * - ``queue_region_write_open``
     - ``NOT-EQUIVALENT (exit 1)`` at the slice's ports
     -
     - 4.2 s

On release 2.2's RTL the ``intake_reserved_no_reset`` mutant is no longer
silent: the intake's reservation register no longer reloads through the
admission's keep term while the reset is low, so without its reset it holds
its power-up value through a reset. Its proof ends ``NOT-EQUIVALENT (exit
1)`` in 6.0 s (R46), and sign-off's draw catches the same mutant
(``g_intake[15].u_intake.reserved_q is never reset``) with
``resets_together``. It is kept as a target of its own.

``make mutant-proofs`` runs the other four proofs (3 threads), and ``make
mutant-proof-NAME`` one of them. The two that end without a proof here are
kept as targets of their own, and are proved by the miters below. Each
target calls ``tools/mutant_proof.tcl`` with the patch and the unit's
arguments, which ``tools/checks.mk`` lists.
The five result lines of run R15:

::

    PASS mutant_proof queue_head_valid_no_reset at link_slice: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, 2 ticks of core_clk: core_rst_n=0; coarse_cells: true (the golden's controls are not looked at for their form or for logic that cancels); boxes, compared at their pins alone: 4; the control rule is a best-effort guard, no clock-crossing sign-off (26.1 s)
    PASS mutant_proof queue_end_write_valid at link_slice: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, 2 ticks of core_clk: core_rst_n=0; coarse_cells: true (the golden's controls are not looked at for their form or for logic that cancels); boxes, compared at their pins alone: 4; the control rule is a best-effort guard, no clock-crossing sign-off (25.8 s)
    PASS mutant_proof intake_request_valid_no_reset at intake_reset_path: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free (not paired one to one), assuming the run starts from a reset, 2 ticks of core_clk: core_rst_n=0; coarse_cells: true (the golden's controls are not looked at for their form or for logic that cancels); the control rule is a best-effort guard, no clock-crossing sign-off (37.8 s)
    PASS mutant_proof queue_write_open_no_reset at slice_reset_path: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, from any two power-ups that are alike or opposite in paired bits, as paired, with registers free (not paired one to one), assuming the run starts from a reset, 2 ticks of core_clk: core_rst_n=0; race: hold (what a clear or preset does at the clock's edge is taken as settled); unset_registers: coupled (some bits power up alike or opposite, one to one; what the others hold never shows); coarse_cells: true (the golden's controls are not looked at for their form or for logic that cancels); boxes, compared at their pins alone: 4; the control rule is a best-effort guard, no clock-crossing sign-off (41.6 s)
    PASS mutant_proof intake_reserved_no_reset at piautos_roc: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, from any two power-ups that are alike or opposite in paired bits, as paired, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; the run starts from a reset, no tick of any clock counted: core_rst_n=0, apb_rst_n=0, all at once; race: hold (what a clear or preset does at the clock's edge is taken as settled); unset_registers: coupled (some bits power up alike or opposite, one to one; what the others hold never shows); control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 8 (6.9 s)

The options narrow a proof, and its result line names them:

- ``unset_registers: coupled``: registers without a reset power up alike in
  both designs, as the original and the mutant stand for the same chip.
- ``race: hold``: a clear that ends at a clock edge is taken as settled,
  which the recovery and removal checks of timing sign-off guarantee.
- ``control_rule: off``: with two clocks the checker has no single reference
  for glitches, which are left to sign-off's crossing checks.

A register without its reset differs from the original from the reset's
falling edge to the first clock edge inside the reset. At the ports of a
slice or of an intake alone a reset pulse can fall between two edges, and
then the lost reset shows (``write_open`` at the slice's ports, for
example). In the top every reset reaches the slices and the intakes through
the core reset synchronizer, which holds it low for at least two edges. The
harnesses ``intake_reset_path`` and ``slice_reset_path`` connect the unit to
that synchronizer exactly as the top does and leave every other input free,
so equality at their ports gives equality at the top's.

The proof script is seen to fail: ``make check-mutant-proof-bad`` compares
the slice with a copy whose queue word count has lost its reset, and passes
only when that ends ``NOT-EQUIVALENT (exit 1)``.

Miters in the formal tools
~~~~~~~~~~~~~~~~~~~~~~~~~~

For the two mutants that the checker left open, a harness in
``tests/cases/mutants/`` sets the original modules beside the mutant's on
shared inputs. ``make`` applies the mutant's patch to a copy of ``rtl/`` and
renames the modules that it changes (``committed_words_mutant``, for
example). Each harness asserts that what the rest of the design sees stays
equal, and asserts along with it the registers that stay equal and the
invariants that the induction needs, so the k-induction closes within a few
steps. The script ``NAME.sby`` beside each harness holds the engine, the
depth and the commands that read the design. ``make mutant-miters`` runs the three proofs and
``make mutant-miter-NAME`` one of them. Only a finished proof passes: a
failed or undecided induction and the time-out (30 minutes) fail.

.. list-table::
   :header-rows: 1

   * - target (``mutant-miter-`` and the name)
     - what is proved
     - depth and engine
     - result, runs R19 and R26
   * - ``committed_sent_line_no_reset``
     - One allocator with the settings handshake and its committed counts,
       and beside them the mutant's counts, which take the same words sent.
       The two sets of counts (committed, ranking, frame and word room)
       differ only in cycles in which the settings are not valid and no link
       is receiving.
     - k-induction, depth 4, closed at 2 steps; smtbmc with Yices
     - PASS, 7 s and 8 s
   * - ``allocator_idle``
     - Two allocators in the same state, which is otherwise free, with the
       same inputs but for the counts and their ranking, while the settings
       are not valid and no link is receiving. All outputs are equal in that
       cycle and every register after the edge.
     - one edge from any state (bounded check of 2 steps, which is complete
       for it); smtbmc with Yices
     - PASS, 7 s and 8 s
   * - ``queue_region_write_open``
     - ``link_slice`` beside ``link_slice_mutant``. Every output of the
       slice is equal in every cycle.
     - k-induction on the global clock, depth 12 steps (6 core cycles),
       closed at 5 steps; smtbmc with Yices
     - PASS, 540 s and 497 s

The first two give the top mutant: the allocator reads the counts only
through the settings-valid flag and the receiving links, so with equal
counts wherever they are read its outputs, and with them the rest of the
top, stay equal. The reason is a margin of timing. A core reset leaves the
synchronizer low for at least two edges, so the mutant's delay line keeps at
most its two upper bits. They are shifted out two edges after the release,
and the counts they touch are registered once more. The settings-valid flag
rises no earlier than the third edge after the release, because the
handshake's request passes a two-flop synchronizer that the reset has
cleared, so it first meets equal counts. No grant is made while the flag is
low, so no link receives.

What the proofs assume, each stated in its harness:

- The slice proof assumes the slice input rule on link 1, the mutated link
  (Piautos-ROC interface, section Slice input rule).
- In the ``sent_line`` harness the core reset is low for at least two edges
  of ``core_clk`` and released just after an edge, as the top's
  synchronizer gives it with ``test_mode`` low. A reset request holds it for
  its own cycle and the next, and asynchronous clears are taken at the edge,
  which the recovery and removal checks of timing sign-off guarantee (the
  equivalence checker's ``race: hold``). The slice proof leaves its reset
  free.
- The APB side of the settings handshake (request toggle and held settings)
  is free in every cycle, which covers any APB traffic and either reset.
- Each run starts in reset. In the slice proof, registers without a reset
  power up alike in both slices, as the two stand for one chip, and
  ``scan_en``, ``test_mode`` and ``scan_in`` are held low.
- The queue SRAMs are boxes: their pins are compared, and equal pins give
  both slices the same read data. The kit's clock gate cell is modelled as a
  latch that takes the enable while the clock is low and gates the clock
  with it, and ``core_clk`` changes at every step of the global clock.
- The RTL's own assertions are left out of the miters, so inputs that break
  them are covered too.

In test mode the reset bypasses the synchronizer, and a pulse between two
edges leaves the mutant's delay line as it was. Its counts can then differ
when the settings become valid, but test mode carries no traffic.

The miters are seen to fail: ``make check-mutant-miter-bad`` runs the
``sent_line`` harness with a reset of one edge and without its invariants,
and must fail on the counts. In run R19 it failed at step 4 of the base
case, where the mutant's counts meet valid settings. Without the slice input
rule the equivalence checker finds the slice's difference at its ports
(a ninth grant on the edge that pops the head frame, run R15).

Lock filter (Revision B)
------------------------

Releases 1.2 and 2.0 filter the lock term of the live-link rule (Piautos-ROC
implementation plan, section Revisions, Revision B). Release 1.2 kept the
change as patches to release 1.1's RTL, model and testbench, which make
applied to a copy. Release 2.0 carries the same change in ``rtl/``,
``model/`` and ``tb/`` themselves, so the runs below are those of the
released sources.

The model now takes one sample of every ``link_lock`` pin per core edge. It
counts each fall as a lock loss, as before, and gives the lock term of the
live-link rule: a link is live by its lock in cycle t when the pin was high in
cycle t-2 or t-3. The testbench opens a link's lock bar when that term falls,
that is at the second low sample in a row, 7 edges after it as before, and
closes the bar with the first high sample. Under release 1.1 the bar opened
at the first low sample, so a one-cycle low now opens none. This is the only
existing expectation that changed.

Two runs of the 12 carry random lows on all links. ``random`` adds 6 lows per
1,000 edges, half of them one cycle long and the others one to three cycles,
on any link whose lock is high, beside the long lows (30 to 600 cycles) that
it already had. ``degraded`` adds 4 one-cycle lows per 1,000 edges on its 12
live links. Its throughput figures stay exactly as in release 1.1 (3000.0
link words and 2941.5 hit words per 1,000 cycles), because a one-cycle low
never reaches the allocator.

Directed cases
~~~~~~~~~~~~~~

The directed cases run as ``+test=lock_glitch +seed=11``, a 13th run of the
same testbench, which the top's sign-off configuration adds as an extra
bench because the design file already lists 12 runs. Two checks are new:

- While every region is idle at a boundary and every link is idle, the
  testbench predicts the number of ready regions in every cycle from the
  model's lock term and the mask. In cycle t the reservations shrink to the
  countable links when these are fewer, and all 16 regions are reserved when
  every link is countable (rules 3 and 4 of the admission). A link that the
  filter keeps must therefore leave ``region_ready`` unchanged, and a longer
  low must lower it in exactly the cycle that the rule gives.
- A burst of 16 one-word starts is offered a few cycles before or after a
  low. Starts on reserved regions must all be taken two edges after they are
  offered, or without reservations the first ones together on as many regions
  as links are live. The live links take the frames and, with every link
  live, each region gets the link that it got in a burst without a low.

Every case also keeps the checks of every run: no grant while a lock bar is
open, the first symbol at most 12 cycles after the start on an idle link, and
the counters read over APB after a snapshot at the end of each case. In this
run a frame counts as lost exactly when the pin was low in the cycle before
its end character goes out, since ``link_locked`` is the pin registered once.

.. list-table::
   :header-rows: 1

   * - case
     - links
     - what is checked
   * - one-cycle low on an idle link
     - each link alone
     - ready regions unchanged, lock losses
   * - one-cycle low around 16 starts
     - each link alone, the low from 4 cycles before to 3 cycles after the
       starts are offered
     - starts taken together, 16 links used, same link per region, 9 cycles
       to the first symbol
   * - one- and two-cycle lows while receiving
     - every link, at staggered times, with a second frame behind each
     - lock bars, all 16 links in the pool afterwards, counters
   * - one-cycle lows at frame boundaries
     - every link, in seven rounds of 16 simultaneous four-word frames: near
       the last words and the next grants, and within two cycles of the
       cycle that decides a lost frame
     - lost frames and lock losses exactly, the pool afterwards
   * - one-cycle low with a mask change
     - each link masked, then unmasked, with lows on it and on a second link
       while the change crosses to the core
     - ready regions with 15 countable links, the pool with 15 and with 16
       links
   * - two-, three- and eight-cycle lows
     - each link alone, and three pairs for eight cycles
     - ready regions fall in the cycle after the link stops being live, three
       cycles after the pin falls, and recover when it is live again, two
       cycles after the pin rises
   * - lows on several links in one cycle
     - groups of four, alternate links, one link per slice and all 16, for
       one and two cycles, and with 16 starts
     - ready regions, starts as in the second case
   * - one-cycle lows with four dead links
     - the 12 live links alone and together, with 16 starts from 4 cycles
       after to 6 cycles before the low, and two-cycle lows on two of them
     - 12 starts taken together, 12 links used, ready regions (12, then 11
       after a two-cycle low, since no start waits)

The run counts 1,007 lock losses and 22 lost frames over 32,769 cycles.

Filter mutants
~~~~~~~~~~~~~~

Sign-off's mutant draw did not land on the filter register, so each
plausible fault of the filter is kept as a patch in
``tests/cases/lock_filter_mutants/``. ``make mutants-lock_filter``, a step
of CI, applies each one to its own copy of the sources, builds the testbench
in Verilator and runs ``lock_glitch`` and ``random``. A mutant is caught when a run fails.
The copy without a mutant must pass both runs, and the target fails on a
survivor. Four builds run at a time, and the whole target took about 3
minutes (the times below are release 1.2's, R29; on the merged sources of
release 2.0 every mutant was caught again, in 77 to 106 s each, R37).

.. list-table::
   :header-rows: 1

   * - mutant
     - fault
     - caught by, time
   * - ``no_filter``
     - the allocator still reads ``link_locked_q`` (the release 1.1 rule)
     - ``lock_glitch``, a one-cycle low lowers a ready region; 87 s
   * - ``and_filter``
     - the two samples ANDed instead of ORed
     - ``lock_glitch``, as above; 88 s
   * - ``sample_twice``
     - both operands are the older sample, so liveness lags the pin by
       three cycles and a one-cycle low still reaches the allocator
     - ``lock_glitch``, as above; 60 s
   * - ``unregistered``
     - the allocator reads the OR of the two samples without its register
     - ``lock_glitch``, a two-cycle low lowers a ready region one cycle
       early; 77 s
   * - ``held_high``
     - the filter ORs the pin sample with its own output and never falls
     - ``lock_glitch`` (ready regions unchanged after a two-cycle low) and
       ``random`` (grant to an unlocked link); 86 s
   * - ``wrong_link``
     - the older sample is taken from the neighbouring link
     - ``lock_glitch`` and ``random``, as for ``held_high``; 74 s

The target was seen to fail: with a seventh mutant that sets the filter
register to one in reset, both runs passed and the target stopped with
``FAIL eco lock_filter mutant reset_one survives`` (release 1.2's name of
the target). That register is loaded
from the slice's ``link_locked``, which is low in reset, at the first edge
after the release, and the settings are not yet valid then, so no stimulus
shows that mutant. It is not kept.

Sign-off figures
~~~~~~~~~~~~~~~~

``signoff run signoff/piautos_roc.toml --only
lock,design,bench,coverage,mutants`` on the sources of release 2.0 (R37):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - bench
     - PASS, 16 of 16 items (the 12 runs, clocks and reset)
   * - coverage
     - PASS, lines 99.9%, branches 98.4%
   * - mutants
     - PASS, all modules 28 of 30 caught, control logic 17 of 20 caught

The extra bench is not one of the bench group's items. It runs in the
coverage and mutant groups, whose mutant-free pass includes it. No drawn
mutant fell on the filter register, and the survivors are the five of
release 1.1 (above). Release 1.2's figures on its patched copy were the
same (R29).

Leaving links (Revision C)
--------------------------

Release 2.1 ranks a link that is in the grant pool only through its 4-cycle
window after every countable link (Piautos-ROC implementation plan, section
Revisions, Revision C, and Piautos-ROC interface, section Where requests
meet). Under release 2.0 such a link kept its place in the ranking, so with
all links empty the lowest index took a start while its lock was already low
(design review, Revision B, B1). None of the 12 runs shows this, because
they check that every admitted start is granted, not which link it gets.

Grant order reference
~~~~~~~~~~~~~~~~~~~~~

The model holds the allocator's pool and ranking (``grant_reference``). Once
a cycle the testbench steps it with the liveness of each link, from the
model's lock term and the mask as the core holds it. A link that stops being
live while it is not receiving is in its window in that cycle and the next
three. The pool is the eligible links that are live or in their window, and
the reference ranks the countable ones first, then the window links, each by
committed words and then by index. A start taken under a reservation at
edge e is granted in cycle e+2, and the k-th start in rotating order takes
the k-th link of that order. The testbench compares the link that sends
each frame with the reference's.

Committed words are estimated as the words taken for a link less those seen
on its symbols. The estimate never misses a word that the allocator counts,
but it runs a few words ahead. The run therefore fails, rather than guess,
when two links of the same kind differ by 1 to 7 words, or when a link is
near the frame room limit. Every start in these cases is taken under a reservation,
so the round-robin pointer stays at 0 from reset and the rotating order is
the region order. A start that is not taken in the cycle the case intends
fails the case.

``check_model`` holds the reference to two answers worked from the plan
before any run starts: B1's start goes to link 1, and with links 0 and 1 in
their window, link 2 countable and link 0 holding 30 words, three starts go
to links 2, 1 and 0.

Directed cases
~~~~~~~~~~~~~~

The cases run as ``+test=leave_rank +seed=12``, a 14th run of the same
testbench, which the top's sign-off configuration adds as a second extra
bench. ``+group=NAME`` runs one group alone. A lock case drives the pins of
the leaving links low for 40 cycles, so the links stop being live three
cycles after the pins fall. Each case checks the link of every start against
the reference, the window cycle in which the start is granted, the number of
starts granted to window links and the lost frames. The checks of every
run also apply: the first symbol at most 12 cycles after the start on an idle
link and exactly 9 under a reservation, and the counters read over APB after
a snapshot at the end of each group.

.. list-table::
   :header-rows: 1

   * - group
     - case
     - grants, frames lost
   * - ``lock``
     - B1: all 16 links live and empty, region 5 reserved, ``link_lock[0]``
       low; one start granted in the cycle before link 0's window, in each
       of its 4 cycles and in the cycle after it
     - link 0 before the window, its frame lost; link 1 in and after the
       window, nothing lost
   * - ``mask``
     - the same with link 0 masked over APB; then 16 starts taken before the
       mask holds and granted in link 0's window cycle 1
     - as above, nothing lost; regions 0 to 14 to links 1 to 15, region 15
       to link 0
   * - ``last``
     - link 0 the only countable link (the others' locks low), leaving by
       its lock in window cycles 1, 2 and 3, and by its mask in cycle 2
     - link 0, as the only pool link; lost by lock, sent by mask
   * - ``pair``
     - links 0 and 1 leaving together, two starts in window cycle 2; then
       16 starts admitted before they leave and granted in window cycle 1
     - links 2 and 3; regions 0 to 13 to links 2 to 15, regions 14 and 15 to
       links 0 and 1, both frames lost
   * - ``words``
     - links 0, 1 and 2 countable, link 0 still sending a 40-word frame,
       links 0 and 1 leaving, three starts in window cycle 2
     - links 2, 1 and 0; link 1's frame lost, link 0 sends its own after the
       40-word frame with its lock high again

The reservation on region 0 of the last countable link is released in the
cycle after the link leaves, so no start of that case can be granted in the
window's fourth cycle.

The mask's arrival in the core is measured, not assumed. Each mask write is
issued one core cycle after an ``apb_clk`` edge, and with every region and
link idle the ready regions fall in the cycle after the link stops being
live. The testbench measures that delay before and after each mask case,
and judges the case only when the two agree. A case that falls between two
different delays runs again. The two clocks drift slowly against each other,
so the delay changes now and then (31 and 32 cycles in this run, in which one
of the eight mask cases ran twice).

The run takes 13,559 cycles, compares 71 starts with the reference, 9 of
them granted to window links, and passes in Verilator and in the simulator.

On release 2.0's RTL (``rtl/`` of the release commit with this model and
testbench), both B1 cases fail at the window's first cycle:

::

    +test=leave_rank +seed=12 +group=lock
    BENCH FAIL frame 1 of region 5 went to link 0, link 1 in the grant order (test leave_rank, edge 276, 1967622)
    +test=leave_rank +seed=12 +group=mask
    BENCH FAIL mask, grant at window cycle 1: frame 1 of region 5 went to link 0, link 1 in the grant order (test leave_rank, edge 1406, 10041653)

The ``pair`` and ``words`` groups fail there too. The ``last`` group passes,
because both revisions grant the only pool link.

The case checks were seen to fail on copies of the testbench with a fault in
the stimulus:

.. list-table::
   :header-rows: 1

   * - fault
     - first failure
   * - pins low for 8 cycles, not 40
     - ``last countable link, lock, window cycle 1: 0 frames lost, 1 expected``
   * - starts offered one cycle late
     - ``start of region 5 taken at edge 195, edge 194 under its reservation``
   * - pins falling one cycle late
     - ``lock, grant at window cycle 1: grant in cycle 0 of a window, cycle 1
       intended``
   * - 1 cycle, not 12, for the reservations to shrink
     - ``regions ffff ready, 0001 expected with 1 countable links``
   * - a 20-word frame on link 0, not 40
     - ``grant reference cannot rank the pool: links 1 and 0 hold about 0 and
       4 committed words``
   * - the reference's two kinds swapped
     - ``grant reference: a start in link 0's window does not go to link 1``,
       before the first edge

Rank mutants
~~~~~~~~~~~~

Each plausible fault of the new ranking terms is kept as a patch in
``tests/cases/rank_mutants/``. ``make mutants-rank``, a step of CI, runs
them as ``make mutants-lock_filter`` runs the filter mutants, with
``leave_rank``, ``random`` (seed 9) and ``leave_eligible`` (seed 15, below).
These benches are built with the RTL's assertions off, since the allocator's
own assertion checks the ranking, so a mutant is caught only when the
testbench sees it at the ports. Every mutant is caught, and the copy without
a mutant passes every run. With the three mutants of the next section the
target runs 11 copies and takes about 9 minutes, four builds at a time.

.. list-table::
   :header-rows: 1

   * - mutant
     - fault
     - caught by
   * - ``fix_reverted``
     - release 2.0's ranking, by committed words and index alone
     - ``leave_rank``, B1 by lock
   * - ``window_first``
     - window links ranked ahead of countable links
     - ``leave_rank``, B1 by lock
   * - ``previous_cycle``
     - the kind of each link taken from the previous cycle's liveness
     - ``leave_rank``, B1 by lock in window cycle 1
   * - ``lock_only``
     - the kind taken from the filtered lock alone, so the mask is ignored
     - ``leave_rank``, B1 by mask
   * - ``live_side_only``
     - the choice made for countable links only, a window link keeps its old
       place
     - ``leave_rank`` and ``random``, two links granted for one start
   * - ``window_side_only``
     - the choice made for window links only, a countable link still counts
       window links ahead of it
     - ``leave_rank`` and ``random``, no link granted and the start lost
   * - ``window_by_index``
     - window links ranked by index alone
     - ``leave_rank``, ``words`` group

Taking countable in place of live in the choice is no mutant, because a link
of the pool is countable exactly when it is live.

Sign-off figures
~~~~~~~~~~~~~~~~

``make bench`` (``signoff run --only lock,design,bench,coverage,mutants`` at
both levels) on the sources of Revision C, with both extra benches in the
top's coverage and mutant groups:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage, lines and branches
     - mutants, all modules and control logic
   * - ``link_slice``
     - PASS, 15 of 15 items
     - 99.68%, 97.0%
     - 30 of 30, 19 of 20
   * - ``piautos_roc``
     - PASS, 16 of 16 items
     - 99.9%, 98.4%
     - 28 of 30, 17 of 20

Every figure is release 2.0's, and so are the survivors (five at the top,
one in the slice). No expectation of an existing run changed. The 12 runs
and ``lock_glitch`` do not compare grants with the grant order, and none of
their checks depends on which pool link takes a start.

Leaving links without room (finding C1)
---------------------------------------

A link in its 4-cycle window is in the grant pool only while it holds the
countable terms other than liveness: it is not receiving, it is out of its
hold-off, its boundary FIFO has a free entry and it has frame room
(Piautos-ROC implementation plan, section Allocator). ``leave_rank`` leaves
every window link with all four, so a pool that ignored one of them for
window links would still pass it (design review, Revision C, C1). The cases
below close that gap. They run as ``+test=leave_eligible +seed=15``, and
``+group=NAME`` runs one group alone.

In every case links 0 and 1 are the only live links, and the other links'
lock pins stay low. Link 1 lacks one term at the grant and holds far fewer
committed words than link 0, so a pool that let link 1 in would rank it
ahead of link 0 among the window links and give it the start. Both links
leave by their lock pins, which go low for 40 cycles. The mask takes a link
out through the same liveness term, so the cases use the lock alone.

.. list-table::
   :header-rows: 1

   * - group
     - case
     - link 1 at the grant
     - grants, frames lost
   * - ``fifo``
     - Link 0 takes a 150-word frame and link 1 a 60-word one, then seven
       one-word frames while link 0 still receives. Both links leave while
       idle, and region 9's waiting start is granted in window cycle 1, 2
       or 3.
     - 8 frames in its boundary FIFO
     - link 0, nothing lost
   * - ``holdoff``
     - Link 0 still sends a 60-word frame. Link 1's one-word frame is on the
       broadcast in the cycle before both links stop being live, and region
       1's start is granted in window cycle 1, 2 or 3.
     - in its hold-off in cycles 1 and 2, out of it in cycle 3
     - link 0 in cycles 1 and 2, link 1 in cycle 3; link 1's frames lost
   * - ``receiving``
     - As above, but link 1 stops being live in the cycle its one-word frame
       is on the broadcast, so it opens no window. Link 0 stops two cycles
       later, and region 1's start is granted in link 0's window cycle 2,
       when link 1 is out of its hold-off.
     - left while receiving
     - link 0, link 1's frame lost

The ``fifo`` case keeps link 1's FIFO full for about 150 cycles: the 60-word
frame at its head is sent in 245 cycles, and no frame behind it goes out
before it. Region 9's start waits at the port until link 0 is countable
again, six cycles after link 0's last word is taken, and is granted three
cycles later. The pointer moves with the waiting starts, so each ``fifo``
case ends with two one-word frames of region 15 on link 0 alone, which put
it back at region 0.

The grant reference now counts the frames in each link's boundary FIFO: a
frame counts from the cycle after its grant to the third cycle after its end
character is on ``link_symbol``, when the allocator has the slice's sent
pulse through its two registers. A link with 8 frames is not eligible. In a
copy of the testbench that reads the allocator's frame count, the two counts
agreed on links 0 and 1 in every cycle of the run. Frame room is still left
to the caller, which refuses to rank a pool link near the limit.

Each case checks, in this order:

- Link 1 lacked the case's term at the grant, from the reference. In the
  ``holdoff`` case of window cycle 3, link 1 must be out of its hold-off.
- Every frame of the case went to the link in the table.
- The checks of ``leave_rank``'s cases: each start taken at its intended
  edge, the window cycle of the grant, the number of starts granted to
  window links and the lost frames.

The grant order comparison and the checks of every run also apply. The run
takes 8,498 cycles and about 4 s, and compares 64 starts with the reference,
7 of them granted to window links. It passes on release 2.2's RTL in
Verilator with the RTL's assertions on. It has not been run in the
simulator, and it is not one of sign-off's extra benches, so sign-off's
coverage and mutant draw leave it out. CI runs it through ``make
mutants-rank``.

The reference change touches only runs that compare grants. The 16 existing
runs (the 12 of the design file and the four extra benches) print the same
lines as before, and a hash of every port value in every cycle is the same
before and after the change.

Frame room is not covered, because it cannot be seen at the ports. A link
without frame room holds more than 224 committed words, so it ranks behind
every link of its kind that has room, and admission never admits more
starts than the pool links that have room. A pool that ignored frame room
for window links would therefore grant the same links, and no mutant of that
term is kept.

Three rank mutants drop one term for window links alone. ``leave_rank`` and
``random`` pass all three. ``leave_eligible`` catches each in its own group,
and the other two groups pass it:

.. list-table::
   :header-rows: 1

   * - mutant
     - fault
     - first failure in ``leave_eligible``
   * - ``window_fifo_room``
     - the pool takes window links without the boundary FIFO term
     - ``fifo``, window cycle 1: link 1 takes a ninth frame, and its head
       frame arrives with 68 words for 60
   * - ``window_holdoff``
     - the pool takes window links without the hold-off term
     - ``holdoff``, window cycle 1: ``frame 3 of region 1 went to link 1,
       link 0 in the grant order``
   * - ``window_while_receiving``
     - a link opens its window when it stops being live while receiving
     - ``receiving``: ``frame 6 of region 1 went to link 1, link 0 in the
       grant order``

The case checks were seen to fail on copies of the testbench with a fault
in the stimulus:

.. list-table::
   :header-rows: 1

   * - fault
     - first failure
   * - six one-word frames behind link 1's 60-word frame, not seven
     - ``full boundary FIFO, window cycle 1: link 1 had room in its boundary
       FIFO at the grant``
   * - link 1's frame two words long, not one
     - ``hold-off, window cycle 1: link 1 was out of its hold-off at the
       grant``
   * - link 1's frame taken one cycle late
     - ``receiving, window cycle 2: link 1 had not stopped being live while
       receiving at the grant``
   * - the grant order comparison left out, with ``window_holdoff``
     - ``hold-off, window cycle 1: frame 0 of region 1 went to link 1, link 0
       expected``
   * - region 9's start expected one edge late
     - ``full boundary FIFO, window cycle 1: start of region 9 taken at edge
       348, edge 349 under its reservation``
   * - pins falling one cycle late
     - ``hold-off, window cycle 1: grant in cycle 0 of a window, cycle 1
       intended``
   * - pins low for 8 cycles, not 40
     - ``hold-off, window cycle 1: 0 frames lost, 1 expected``

The count of starts granted to window links was not seen to fail first. Each
case grants one start in a window, and every fault we tried that adds a
second one also breaks one of the checks ahead of it.

Releases and counter reads (release 2.2)
----------------------------------------

Two directed tests cover the faults that release 2.2 mends (Piautos-ROC
plan, Admission and ready, rule 3, and Resets). Each runs as an extra
bench of the top's sign-off and takes a few seconds.

``+test=release_taken +seed=13`` drives rule 3's releases while reserved
regions take their starts. In its first case 13 regions take 300-word
frames on links 0 to 12 in one cycle, regions 3, 12 and 13 stay reserved
on the idle links 13 to 15 in that rotating order, and link 15's lock
falls in cycle T. Region 13 presents a 20-word frame's start in T+3,
region 12 in T+4 and region 3 in T+5. The test checks every cycle from T
to T+7: in T+3 the release falls on region 12, which takes no start, so
its ready is low in T+4 and its start waits, regions 13 and 3 go out on
links 13 and 14 with a first-symbol latency of 9, and region 12's start is
taken in T+29, when link 13 is countable again. Chains of 16 reserved
regions on 16 idle links, with one lock fall or one LINK_MASK write and
one start a cycle from the last region in rotating order, begin from the
cycle the link leaves the pool to five cycles before it (three for the
mask), and a chain that begins one to four cycles after it is the safe
case. Every chain checks that the first release falls on the region that
takes no start and that all 16 frames arrive whole. The later releases of
a chain are checked only through delivery, since no model of admission
gives them cycle by cycle.

``+test=counter_reset_read +seed=14`` reads counters back to back, so
that a read is in progress in every APB cycle, while ``core_rst_n`` falls
in every core cycle from six before a read's setup phase to six after its
access phase, for 8 core cycles (the plan's minimum) and for 30. Every
read must return the snapshot bank's value with ``apb_pslverr`` low, after
two commands and after three (the command toggle at 0 and at 1). A
CONTROL snapshot written during a core reset must keep STATUS bit 1 high
and counter reads at zero with ``apb_pslverr`` until the counters leave
reset, and then leave the cleared counters in the bank. An APB reset must
clear the bank. A run checks 815 reads, 262 of them overlapping one of 136
core resets. A zero-delay simulation cannot show release 2.1's torn
value, so the test checks the stated outcome, not the timing of the bank's
path into the read data.

Both tests fail on release 2.1's RTL (``41ecd07``) and pass on release
2.2's:

.. code-block:: text

    +test=release_taken (41ecd07)
    CHECK MISS: three regions, cycle T+7 (edge 284): region 12's start still waits (ready ffff); A = 0
    %Error: allocator.sv:214: Assertion failed in roc_tb.dut.u_allocator.g_check_region[3].start_granted_once
    +test=counter_reset_read (41ecd07)
    BENCH FAIL counter read of 110 with setup 38.5 ns from the fall of core_rst_n (offset -6, 8 cycles low, 2 commands): 00000000 with pslverr 0, 77 without pslverr expected
    +test=counter_reset_read +group=odd (41ecd07)
    BENCH FAIL counter read of 10c with setup 38.0 ns from the fall of core_rst_n (offset -6, 8 cycles low, 1 commands): 00000000 with pslverr 1, 14 without pslverr expected
    +test=counter_reset_read +group=apb_reset (41ecd07)
    BENCH FAIL REGION_FRAMES[0] reads 109 (pslverr 0), 0 to 0 expected

With the assertion stop ignored, ``release_taken`` on ``41ecd07`` ends
with a frame that no link delivers, as the fault loses it. No expectation
of an existing run changed; the testbench's own record of the bank now
clears on an APB reset instead of a core reset, and no existing run read
the bank after a reset before a new snapshot.

Sign-off's mutation run on release 2.2's RTL (run R46) left two new
survivors at the top, in the new logic: the first-stage AND of region 13's
threshold network on its inputs 0 and 1 stuck at 0 (``rtl/ones_sorted.sv``),
so that the network counts one taker too few whenever regions 0 and 1 both
take a start behind region 13, and the counter reset's bypass select
inverted (``rtl/counter_reset.sv``), so that the counters take the raw reset
pin in function. Three groups were added to the directed tests, each seen
to catch its mutant on a copy of the RTL with the mutant written in by
hand:

- ``release_taken +group=need`` puts every region r last in rotating order
  among the regions taking no start, with two and then three takers right
  after it in the cycle a link leaves, and checks that the release falls on
  r (its ready low in the next cycle, its start taken four edges later) and
  that every frame arrives whole.
- ``release_taken +group=runs`` takes every region r with every run of k
  reserved takers behind it, k from 2 to 15 (224 cases, one-word frames, S
  = 1 from a link out of the pool for one cycle), and checks that ready in
  the next cycle is low exactly for the takers and r. With region 13's
  first-stage AND stuck it prints ``CHECK MISS: run of 4, region 13, link
  14: L+1, the release of L falls on region 13 (ready 3ffc, 1ffc
  expected)``; the ``need`` group does not catch that mutant.
- ``counter_reset_read +group=edge`` writes a snapshot at a fixed point
  and moves the fall of ``core_rst_n`` one core cycle a step over 23 steps,
  while one-cycle lock lows on links 4 and 5 count up their lock losses.
  Every step must read either the counts of before the fall or zeros, the
  cleared steps must come first, and at least one step must hold counts
  short of the reset-free train, which only a copy taken after the fall,
  before the counters take the reset two edges later, can give. With the
  select inverted it prints ``BENCH FAIL snapshot sweep: no step copied the
  counters of before the fall at an edge after it``.

The groups run by default inside ``release_taken`` (about 8 s of CPU, under
the mutation run's 15 s) and ``counter_reset_read``, which sign-off runs as
extra benches. Sign-off's draw now catches both, the network mutant with
``release_taken`` and the counter reset mutant with ``counter_reset_read``
(R46: 28 of 30 at the top, 18 of 20 in control logic); the 12 runs of the
design file, which bind at a release, catch neither (26 of 30). The ``runs`` group covers a region with a run of
takers right behind it, with all 16 regions reserved and S = 1; takers
spread among non-takers and S above 1 are not swept. The ``edge`` group's
proof rests on one step, the copy at the edge where the counters take the
reset, and its sweep range is set for the 140 MHz and 20 MHz clocks.
