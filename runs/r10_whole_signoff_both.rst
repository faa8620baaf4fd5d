R10 whole sign-off of both levels
=================================

Commit ``d1e60f5`` for the runs, on the layouts of R09 (``8c62b1d``, the
same layout scripts). The slice ran first, since the top's LVS takes the
slice's GDS as checked by a passing run in the same build folder. Both ran
with ``--record``, which wrote ``runs/signoff.csv`` (commit ``957a253``).

``signoff run signoff/link_slice.toml --record`` (6 minutes)::

    PASS  slack        42 of 42 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS link_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``signoff run signoff/piautos_roc.toml --record`` (13 minutes)::

    PASS  slack        48 of 48 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS piautos_roc: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - link_slice
     - piautos_roc
   * - setup slack (slow, extracted, 5% OCV)
     - +0.801 ns
     - +0.211 ns
   * - hold slack (fast)
     - +0.141 ns
     - +0.104 ns
   * - synthesized cells
     - 7,246
     - 36,672
   * - cell area
     - 217,396 um2
     - 917,690 um2
   * - power, workload, typical corner
     - 19.56 mW
     - 123.26 mW (slices included)
   * - static IR drop, VDD and VSS
     - 0.07%, 0.05%
     - 0.31%, 0.35%
   * - wire length
     - 763,961 um
     - 6,636,400 um
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - line and branch coverage
     - 99.68%, 97.0%
     - 99.85%, 98.4%

Against R08, the top's shift hold miss (-0.004 ns) is gone with the ECO, and
LVS passes on the merged GDS. The top's setup slack is 0.164 ns below R08's
because the shift round's hold cells now lie on scan data paths, which the
functional constraints time as well. The synthesized cell counts fell
slightly (7,282 to 7,246, and 37,083 to 36,672) because synthesis reads the
fitted wire estimate of the technology set-up.

Not run or not counted:

- The top's DRC left out the kit's extra rules. In R08 they had not ended
  after 75 minutes. The slice passes them.
- The record check only wrote the figures in these runs; a later run
  without ``--record`` compares against them.
- Survivors of the mutant draws: at the top, ``request_valid_q`` and
  ``reserved_q`` of a region intake, ``head_valid`` and ``write_open`` of a
  link queue and ``sent_line`` of the committed word count never reset, and
  one stuck ``write_valid`` in a queue; in the slice, an inverted clock on a
  queue RAM's write gate, a stuck ``write_open`` and a stuck framer
  ``read_wait`` test. They are above the limits, and better tests for them
  are the next work.
