Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Every finding below was fixed in the plan
before the RTL was written, and no requirement was eased. A second round of
cases (S1 to S4) was checked against the plan and the RTL. Runs named
``test=NAME`` are runs of the top-level testbench (``tb/roc_tb.sv``).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The allocator ranked links on ``queue_words``, which shows a new frame
       about 6 cycles late. Two 1-word frames 2 cycles apart both went to link
       0, and one region sending 1-word frames back to back reached 57 cycles.
     - high
     - Rank on committed words counted by the top, and keep a link out of the
       pool for two cycles after its frame ends so the ranking includes it.
     - ``test=latency`` (two regions 2 to 6 cycles apart, one region 8 back to
       back), allocator assertion on the ranking
   * - O2
     - Link symbols divided by 4 read 4000 words per kcycle for any frame
       length, counting framing as hit words.
     - high
     - Framing is exactly 5 symbols a frame. The testbench prints link words
       and hit words separately with 64-word frames.
     - ``test=workload``, ``test=degraded`` and the four goals on their figures
   * - O3
     - A queued frame took its header from the last granted region.
     - high
     - Each boundary FIFO entry holds its region and end address, and the
       header comes from the FIFO head.
     - ``test=workload`` (every header checked), ``test=random``
   * - O4
     - With four links dead, four of 16 simultaneous starts waited 78 cycles
       for a link.
     - medium
     - Admission: a start is accepted only with a link reserved for it;
       otherwise ready is low at the boundary and waiting starts are reserved
       in rotating priority.
     - ``test=latency`` (four links dead, 16 simultaneous starts)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A core reset alone lost the link mask and let a masked link take a
       frame; configuring with the core in reset hung APB; an APB reset alone
       left the copies apart.
     - high
     - The APB copy is the only source. A toggle handshake resends it
       whenever the core's settings-valid flag is low or a setting changed.
       No grant while the flag is low. APB writes never wait for the core.
     - ``test=core_reset``, ``test=apb_reset`` (every cycle offset of a
       transfer), ``test=apb`` (configuration with the core in reset)
   * - E2
     - After a core reset in mid-frame the rest of the frame had no start flag
       and stalled the region. A lost end flag held a link for ever. A
       lowered limit missed an equality compare.
     - high
     - Stray words are dropped up to an end flag and counted. A start inside
       a frame closes it with a word-less close. The limit is sampled at the
       start and compared with greater-or-equal.
     - ``test=errors``, ``test=core_reset``
   * - E3
     - Reset backbone stages lost the neighbour's words, and an asynchronously
       cleared ``region_ready`` fell between edges.
     - medium
     - The backbone stages have no reset. ``region_ready`` is cleared by the
       synchronized reset.
     - ``test=core_reset`` (backbone compared every cycle)
   * - E4
     - ``apb_pready`` set in the setup phase missed a setup phase that fell in
       reset.
     - medium
     - One wait state on every transfer, ``apb_pready`` set in the access
       phase from a register.
     - ``test=apb`` (accesses in each of cycles 0 to 3 after reset)
   * - E5
     - The planned clock gate cell is dont_use in the kit.
     - medium
     - ``clock_gate`` instantiates ``sg13g2_slgcp_1`` by name and synthesis
       keeps it.
     - synthesis cell report, equivalence of the synthesized netlist

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A 240 um strip had about 771 usable Metal3 and Metal5 tracks for about
       780 wires at the centre.
     - high
     - The strip is sized by tracks, about 330 um.
     - global route of the top floorplan (Floorplan note)
   * - B2
     - The first outline did not add up (4,140 um for 4,100) and left 3 um
       pin-side halos.
     - medium
     - One calculation gives the outline from the SRAM stack, halos and band
       areas at 50%.
     - floorplan check on the first placement, global route of one slice

   * - B3
     - The top's own logic synthesized to about 37,000 cells, 2.5 times the
       estimate. Placed in the 329 um strip at 56.6%, the top overflowed by
       97,365 in global route, with 1,300 to 1,700 nets across its busiest
       column.
     - high
     - The outline calculation holds the top's cells at 40% of the strip
       rows: a 484 um strip and a 4.10 x 1.37 mm die, still 3:1. Slices keep
       50% starting utilization and 40 um channels.
     - global routes of the top floorplan at three strip heights (run R03)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a core reset in mid-frame with one link masked, all 16 regions
       wait at a boundary with mid-frame words. Ready for frame starts only
       would never take them, so every stream stops.
     - high
     - A waiting word without a start flag gets ready for one cycle without a
       reservation and is dropped as a stray word.
     - ``test=core_reset``
   * - S2
     - With 252 committed words in every queue, 4-word frames from every
       region overflow the queues, because eligibility ignored queue room.
     - high
     - A link is countable for a new frame only with at most 224 committed
       words; payload ready falls at 240.
     - ``test=backpressure``, queue assertions in the slice
   * - S3
     - A lock or mask falling on an idle link between a start's acceptance
       and its grant leaves the start without a link.
     - high
     - Admission counts the link out at once; the grant pool keeps an idle
       link for 4 cycles after it stops being live.
     - ``test=mask_lock``, allocator assertion that every admitted start is
       granted at the next edge
   * - S4
     - A start inside an open frame bypasses admission and may find no link.
     - high
     - Such a start waits at the skid head with ready low and competes for a
       link like any unreserved start.
     - ``test=errors``

Revision B and release 2.0
--------------------------

Revision B and the release 2.0 freeze were reviewed against the
requirements, the plan and the interface alone, by working cases through
them cycle by cycle (the filter with one-cycle, two-cycle and alternating
lows, a lock falling around a reservation, the latency and throughput
figures, the counters, reset, masking, the outline and the cell counts).
The filter's own behaviour held in every case. The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - All 16 links live and empty, region 5 reserved; ``link_lock[0]`` low
       from cycle 100. Link 0 stops being live in cycle 103 but stays in the
       pool to 106 (S3), ranks first on 0 committed words and the lowest
       index, and takes region 5's start granted in 105 while 15 live links
       are idle; its end character goes out with ``link_locked`` low, so the
       frame counts as lost. The same holds for a link just masked. Release
       1.1 had the same window, one cycle earlier.
     - high
     - Not fixed in release 2.0, whose RTL is frozen for Revision B alone.
       The next revision ranks a link that is in the pool only through the
       4-cycle window after every countable link, and holds the allocator
       assertion to countable links. Listed as open in the README and the
       integration notes. Fixed so in Revision C, release 2.1.
     - ``test=leave_rank`` (B1's case and its mask twin fail on
       release 2.0's RTL and pass on Revision C)
   * - B2
     - ``link_lock[2]`` low in cycle 100 only: the fall is counted, but the
       link never leaves the pool, while the requirement removes a link that
       reports loss of lock at its next frame boundary.
     - high
     - No change: Revision B defines loss of lock for the pool as two
       consecutive low samples, which the plan now says in so many words.
     - ``test=lock_glitch``
   * - B3
     - The plan called 36,885 cells of the top "inside the ceiling of
       30,000".
     - high
     - The plan is corrected: 30,000 is the locked plan, sign-off's size
       check allows 45,000, and the top's 35,490 cells without buffers and
       ties pass it (R37).
     - sign-off ``size``
   * - B4
     - Revision B adds 32 cells, but the top grew by 213 cells.
     - low
     - The plan says where the rest come from: synthesis maps the allocator's
       live-link logic again; equivalence holds.
     - sign-off ``equiv`` and ``rtl``
   * - B5
     - The interface row for a one-cycle low counted "a frame ending in that
       cycle" as lost, while the plan's rule loses the frame whose end
       character goes out in the next cycle.
     - low
     - The row is reworded to the plan's rule.
     - ``test=lock_glitch`` (lost frames exactly)
   * - B6
     - The plan gave no throughput figures, frame length or window for
       Revision B; with 4n+5 symbols a frame, a literal 4 words per cycle
       cannot be met.
     - medium
     - The plan gives the figures, the frame length and how link words and
       hit words are counted (O2).
     - ``test=workload``, ``test=degraded`` and their goals
   * - B7
     - The plan did not say whether release 1.2's ECO is still built.
     - low
     - The plan says it is retired from the tree and built from its commit
       by ``make release-1.2``.
     - R39

Revision C and release 2.1
--------------------------

Revision C was reviewed against the requirements, the plan and the
interface alone, by working cases through them cycle by cycle: B1's case,
starts granted in each of the four window cycles, two links leaving in the
same cycle and in adjacent cycles, the last countable link leaving, a link
whose lock returns inside its window or falls again after returning, hold-off
and frame room at the window's edge, core and APB resets during a window,
the latency bound, throughput with 16 and with 12 links, back-pressure, the
counters and both allocator assertions. Revision C's own rule held in every
case: countable links take the starts first, a window link is used only when
the starts outnumber the countable links, the ranking is a strict order, and
no more window links are used than under Revision B. The findings lie in the
text round it:

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The grant pool was defined twice. The allocator's bullet had no hold-off
       or frame room term for a leaving link, so an idle link with a full
       boundary FIFO whose lock falls could be read as outranking a proper
       window link and taking a ninth frame.
     - medium
     - One definition in the allocator section, with the countable terms
       other than liveness; Revision C refers to it. The RTL already required
       them.
     - ``test=leave_eligible``: a leaving link with a full boundary FIFO,
       in its hold-off, and leaving while receiving, each beside a proper
       window link with more committed words, and a rank mutant for each
       term. Frame room cannot be seen at the ports (Verification note,
       Leaving links without room).
   * - C2
     - Rule 3's release condition, read literally, releases all reservations
       or none, so a waiting start could stay behind four idle reservations
       while a link leaves, and a later admitted start find no link.
     - medium
     - Reworded to what the admission logic does: with S the waiting starts
       less A(t), the last S reservations in rotating order are released.
     - ``test=fairness``, ``test=degraded``, ``test=random``
   * - C3
     - "Admitted pending start" did not say whether a start taken under a
       reservation counts in the cycle between the port's edge and its
       admission; a one-word frame could then count its link as free twice.
     - low
     - The term counts such a start from the cycle after the edge that takes
       it, as the admission logic does.
     - ``test=errors``, ``test=random``
   * - C4
     - The interface's "for 4 cycles after it stops being live" could be read
       as the four cycles after the first cycle without liveness.
     - low
     - The row gives the cycle it stops being live and the three after, with
       B1's cycles.
     - ``test=leave_rank`` (each window cycle)
   * - C5
     - Revision C said a window link is granted only when links left the pool
       between admission and grant; they stay in the pool, and they may stop
       being live before admission.
     - low
     - Reworded to the cycle whose count admitted the start.
     - ``test=leave_rank``
   * - C6
     - LINK_MASK's "takes no new frame" is contradicted by the window: with all
       16 regions reserved, a link masked in one cycle takes the sixteenth
       start two cycles later.
     - low
     - The register row says from when the mask holds.
     - ``test=mask_lock``; ``test=leave_rank`` (mask case)
   * - C7
     - Release 2.1 had no freeze or ECO entry, cell count or timing figure
       for the added choice on the allocator's rank path.
     - low
     - The plan gives release 2.1's route (RTL freeze) with its cells and
       the sign-off timing.
     - sign-off of release 2.1
