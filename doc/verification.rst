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

Mutants
-------

The last draws (run R12) left seven survivors. None of them can change what
the ports show, for the reasons below, so no check is written for them.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why the ports cannot show it
   * - slice
     - ``write_open`` stuck at 1 in a queue's ``region_next``
     - it only overwrites the boundary entry when the queue's boundary FIFO
       is full before its head frame has started, and the top's frame count
       keeps the slice below that
   * - top
     - ``write_valid`` stuck at 1 for ``end_next[last_index]``
     - the forced write stores the value that the entry already holds
   * - top
     - ``request_valid_q``, ``reserved_q``, ``head_valid``, ``write_open``
       and ``sent_line`` never reset
     - the clock and the clock gates run during reset, and each register is
       reloaded within four edges from registers that are held at their
       reset values; none reaches a port directly

Two earlier survivors in the slice, a write gate clocked on the wrong edge
and a framer that waits when it need not, are caught by the first two checks
above.
