Piautos-ROC implementation plan
===============================

Piautos-ROC is the readout concentrator of one sensor segment. It takes the hit
streams of 16 column regions and sends them, framed and 8b/10b coded, over 16
serial links, one 10-bit symbol per link and core cycle. It is built in IHP
SG13G2 as a top level, ``piautos_roc``, with four copies of one hardened
partition, ``link_slice`` (``u_slice0`` to ``u_slice3``). The neighbour
segment's 128-bit backbone passes through the top in exactly two cycles.

This note is the specification. Ports and registers are tabled in
the interface note, the review findings in the Design review.

Sizes and names
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - regions
     - 16, 32-bit words with start and end flags
   * - ``LINKS_PER_SLICE`` (package ``roc_pkg``)
     - 4, so 16 links and 16 queue SRAMs
   * - queue SRAM
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind ``queue_ram``, one per link
   * - boundary FIFO
     - 8 entries per link (region number, end address)
   * - clocks
     - ``core_clk`` 140 MHz (7.142 ns), ``apb_clk`` 20 MHz, asynchronous
   * - resets
     - ``core_rst_n``, ``apb_rst_n``, active low, asynchronous assertion
   * - modes
     - ``func``, ``shift`` (every clock at 25 MHz, ``scan_en`` = 1)
   * - synthesized cells (release 2.2, run R46)
     - 68,560 in all, 39,576 in the top's own logic (release 2.2 adds 2,478
       to release 2.1's 37,098), against an estimate of about 67,000: 7,246
       per slice (estimate 13,000). Release 2.0: 65,869 in all, 36,885 in
       the top's own logic (estimate 15,000). The locked limits plan 26,000
       and 30,000 cells a level, and sign-off's size check allows one and a
       half times that: the top's 38,094 cells without buffers and ties are
       over its plan and within its 45,000.
       Release 1.1 had 65,656, with 36,672 in the top (run R12)

Data flow
---------

Each region drives a valid/ready stream. Its intake accepts words into a
two-entry skid buffer, checks the framing, and forwards accepted frames onto
the broadcast, a 544-bit bus (32 data bits, valid and last for each region)
that reaches all four slices. The allocator in the top grants every frame one
link. Inside a slice, a registered 16-to-1 multiplexer per link picks the
granted region off the broadcast and writes its words into the link's queue
SRAM. The framer reads the queue and sends start character, header, payload,
CRC and end character through the 8b/10b encoder.

Pipeline
~~~~~~~~

E0 is the edge at which the port accepts a frame's first word. With empty
queues the frame's start character is on ``link_symbol`` in the cycle after
E9, so the first-symbol latency is 9 cycles against a bound of 12.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - E0
     - skid buffer entry
     - top, by the region's pins
   * - E1
     - admission at the skid head, request register
     - top
   * - E2
     - grant (``alloc_start``, ``alloc_region``) and the broadcast word
     - top, centre and by the region
   * - E3
     - slice input registers
     - slice band A
   * - E4
     - crossbar output register
     - slice band A
   * - E5
     - queue write register at the SRAM pins
     - slice, by the SRAM
   * - E6
     - SRAM write, ``queue_words`` counts the word from the next cycle
     - SRAM
   * - E7
     - framer register holds the start character
     - slice band B
   * - E8
     - encoder register
     - slice band B
   * - E9
     - link output register
     - slice band C, by the south pins

The first word of a frame and its grant are on the broadcast in the same
cycle. The SRAM has no collision handling, so a word is read at the earliest
at the edge after the one that writes it (E7 for the first word). The read
data is registered at the SRAM pins with no logic in front (B_DOUT arrives
about 5.3 ns after the edge at the slow corner), and the header byte covers
that cycle.

The backbone takes exactly two cycles: ``backbone_out`` in the cycle after edge
n+2 equals ``backbone_in`` sampled at edge n+1. Its two stages have no reset
and no enable, so a core reset does not disturb the neighbour's bus.

Region intake
-------------

Each region has its own intake with the skid buffer, a frame state and a word
counter. Words are processed at the skid head in arrival order. The frame state
is one of BOUNDARY (no frame open), OPEN, or DROP (discarding up to an end
flag).

.. list-table::
   :header-rows: 1

   * - state
     - head word
     - action
   * - BOUNDARY
     - start
     - admission (below), then forward; state OPEN, or stays BOUNDARY if the
       word also has the end flag
   * - BOUNDARY
     - no start
     - drop and count a stray word; DROP unless the word has the end flag
   * - OPEN
     - no start
     - forward; on the end flag close the frame (BOUNDARY)
   * - OPEN
     - start
     - close the open frame with a word-less close, count a length error,
       then treat the word as a start in BOUNDARY
   * - DROP
     - no start
     - drop; BOUNDARY after the end flag
   * - DROP
     - start
     - treat as a start in BOUNDARY

Words dropped in DROP after a length-limit close are not counted again as
stray words; those dropped after a stray word are.

A frame's word count starts at 1 with its start word. The frame length limit is
sampled at each frame start. When a forwarded word brings the count to the
sampled limit or beyond (greater or equal) and the word has no end flag, the
word goes out with ``last`` set, the length error is counted, and the state
becomes DROP. A limit of 0 acts as 1. A limit lowered mid-frame takes effect at
the next frame start.

The frame ID is bits 15:0 of the start word. The intake keeps the last ID it
saw. A start whose ID is not the last one plus 1 (mod 2^16) counts a frame ID
error and is forwarded unchanged. The first frame after a core reset is not
checked. The ID is then taken as the new last ID in either case.

A word-less close is one broadcast cycle with valid low and last high. It ends
the frame on its link without a payload word. The link's frame then ends with
the CRC and end character as usual.

Admission and ready
~~~~~~~~~~~~~~~~~~~

A frame start may be accepted at the port only when a free eligible link is
certain for it two edges later. This is what bounds the latency when links are
short (four dead links and 16 simultaneous starts, for example).

Terms, each for one core cycle t and from registers:

- countable link: live, not receiving, not in its hold-off, boundary FIFO not
  full, and committed words of cycle t-1 at most 256 - 32 (below).
- live link: settings valid, not masked, ``link_locked`` high from its slice
  (registered once more in the top, so liveness follows the lock pin by two
  cycles). From release 1.2 the lock term is filtered, as Revision B below
  states.
- pending start: a start accepted at the port or waiting at the skid head that
  has not been granted. An admitted pending start counts from the cycle after
  the edge that admits it, and a start taken under a reservation from the
  cycle after the edge that takes it, until its grant.
- reserved region: a region at a boundary (its next word may be a start) whose
  ``region_ready`` is high in cycle t. A ready given by rule 5 is no
  reservation.
- A(t) = countable links - admitted pending starts - reserved regions.

Rules for ``region_ready`` of cycle t+1, computed in cycle t:

1. The skid buffer must have room, as for any two-entry skid with a registered
   ready.
2. A region inside a frame (OPEN or DROP at the port side) gets ready for
   payload, subject to back-pressure on its link (below). Its ready of t+1 is
   low while a start taken without a reservation is in its skid buffer in
   cycle t, the cycle of its admission included. A start taken at the edge
   ending t does not count yet, so one more word can follow it. A region
   inside a frame that takes a word with the end flag at the edge ending
   cycle t gets no ready in cycle t+1, so its next start meets rule 3 or 4.
   A reserved region that takes a stray word with the end flag keeps its
   reservation. This is decided by the region's own logic from the port's
   valid, ready and flags of cycle t.
3. A reserved region that takes no start at the edge ending cycle t keeps its
   reservation in t+1, unless the links are short: with S the waiting
   starts (at a skid head, or at an unreserved boundary) less A(t), the
   reservations of the last S regions in rotating order that take no start
   at that edge are released when S is positive, so an idle reserved region
   never holds the last free link against a waiting start, and A(t+1) is not
   negative for want of a release. A stray word is no start, so a region
   taking one may be released. A region released while it takes a stray
   word without the end flag gets no ready in t+1 and payload ready after
   that. A start taken under a reservation uses it up: the region then gets
   payload ready in t+1 if the start has no end flag, and no ready
   otherwise. One reservation therefore never admits two starts (a one-word
   frame followed by another start).
4. New reservations take at most max(A(t), 0) links. The unreserved regions
   at a boundary are those at a boundary in cycle t with no start waiting in
   their skid buffer, a region taking a stray word in t included. If A(t)
   covers every one of them, they all get ready. Otherwise waiting starts
   (valid and start flag at the port with ready low, counted from the cycle
   after the word is first presented so) are reserved in rotating priority
   from the round-robin pointer. The pointer moves to one past the last
   region, in rotating order, whose waiting start (at the skid head or at
   the port) is admitted or reserved in cycle t, by the rotation or because
   A(t) covers every unreserved region. A reservation of a region with no
   waiting start, the admission of a start taken under a reservation and a
   rule-5 ready leave it where it is.
5. A region at a boundary whose waiting word has no start flag gets ready for
   one cycle without a reservation, so the stray word is taken and dropped.
   This keeps a region that lost its frame state in a core reset from
   stalling when links are short.

A start accepted under a reservation is admitted at the skid head in the next
cycle. A start accepted without one (inside an open frame, or after a
length-limit close while the port side still counts the frame open) waits at
the skid head, with ready low, and is admitted when A(t) > 0, in rotating
priority together with other such starts. The latency bound is
stated for frames whose start is admitted in the cycle after E0, which is
every frame accepted at a boundary with a free link.

Allocator
---------

Every start admitted at E1 is granted at E2, all of them in the same cycle.

- Grant pool: links that are countable, plus links in their window. A link
  that stops being live while idle, in cycle s, is in its window in cycles s
  to s+3 while it is not live, not receiving, out of its hold-off and with a
  free boundary FIFO entry and frame room, the terms of a countable link
  other than liveness. A start admitted under the old count then still gets
  a link. A link that is masked or loses lock while receiving leaves the
  pool when that frame ends.
- Committed words of a link: words on the broadcast for the link and not yet
  read from its queue. The top counts them itself from ``queue_words``,
  registered once more in the top, and a delay line of the words it has sent:
  committed(c) = ``queue_words``(c-1) plus the link's words on the broadcast in
  cycles c-4 to c-1. A word counts from the cycle after it is on the broadcast
  and stops counting two cycles after the edge that reads it.
- Ranking: in cycle t the links are ordered by committed words of cycle t-1,
  fewest first, ties to the lower index. From Revision C, every countable
  link ranks ahead of every link that is in the pool only through its 4-cycle
  window, and each of the two kinds keeps that order within itself.
- Hold-off: a link whose frame's last word (or word-less close) is on the
  broadcast in cycle c is not countable in cycles c+1 and c+2, so no grant
  rests on a count that misses its own last words.
- Order: starts granted together are taken in rotating order from the
  round-robin pointer of the grant cycle; the k-th gets the k-th link of the
  grant pool in ranked order.

Assertions in the allocator check that no grant goes to a link that has more
committed words in the ranking than a countable link left ungranted in that
cycle, and that no link in its window is granted while a countable link is
left ungranted.

Back-pressure
~~~~~~~~~~~~~

A region's payload ready of t+1 is held low while a link that in cycle t
still receives a frame of the region, up to the broadcast cycle of that
frame's last word, had 240 or more committed words in cycle t-1. This holds
for a region in DROP and for one that has just taken a start without a
reservation. At most 7 words of a region are in flight between the port and
the count (skid, request stage, broadcast and the ready register's lag), and a
new frame is granted only to a link with at most 224 committed words, so a
queue never holds more than 256 words. A region that takes a start under a
reservation, or whose start taken under a reservation is at its skid head, or
whose start is admitted and not yet granted, keeps its payload ready.

Link slice
----------

Crossbar and queue
~~~~~~~~~~~~~~~~~~

``alloc_start[l]`` with ``alloc_region[4l+3:4l]`` = r in cycle c binds link l to
region r, starting with the broadcast word of region r in cycle c. The frame
ends with the first cycle at or after c in which ``bcast_last[r]`` is high
(valid high for a last word, low for a word-less close). Each link has a
34-bit crossbar register selecting its bound region.

The queue writes through SRAM port A and reads through port B. A boundary FIFO
entry (region, end address, closed flag) opens at ``alloc_start`` and closes
with the frame's last word. ``queue_words[9l+8:9l]`` is the number of words
written and not yet read, registered: a word written at edge e counts from the
cycle after e, and a word read at edge e stops counting from the cycle after e.
A word on the broadcast in cycle c is written at the end of cycle c+3.

Framer
~~~~~~

The framer sends one symbol per cycle:

.. list-table::
   :header-rows: 1

   * - symbol
     - code
   * - idle
     - K28.5
   * - start of frame
     - K27.7
   * - header
     - data byte, bits 3:0 region number, bits 7:4 zero
   * - payload
     - four data bytes per word, bits 31:24 first
   * - CRC
     - two data bytes, bits 15:8 first
   * - end of frame
     - K29.7
   * - fill
     - K28.0, when the queue has no word ready inside a frame

A frame with n words takes 4n + 5 symbols when the queue does not run dry.
The framer starts a frame when the boundary FIFO head has at least one word in
the queue, and goes from an end character straight to the next start
character when the next frame's first word is in the queue.

The CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1 (0x1021), initial
value 0xFFFF, no reflection, no final inversion, over the header byte and the
payload bytes, most significant bit first. For the single byte 0x00 it is
0xE1F0, and for the ASCII string "123456789" 0x29B1.

8b/10b
~~~~~~

The encoder follows the usual 8b/10b tables (IEEE 802.3 clause 36).
``link_symbol[10l+9:10l]`` carries the code group as abcdei fghj with a in bit
9, a sent first. Running disparity is negative after reset, and every symbol
is chosen for the current running disparity. K28.5 changes the disparity,
K28.0 keeps it.

Lock
~~~~

``link_lock[l]`` is registered by the south pins and reported to the top as
``link_locked[l]``. The link keeps sending its queued frames while lock is low.
A frame whose end character goes out while ``link_locked`` is low counts as
lost, every sent frame counts as sent, and each fall of ``link_locked`` counts
a lock loss. The slice gives these as one-cycle pulses on
``link_event_sent``, ``link_event_lost`` and ``link_event_lock_loss``.

Settings, counters and APB
--------------------------

The APB slave lives in the ``apb_clk`` domain at the west end of the strip.
Every transfer has one wait state: ``apb_pready`` is low in the first access
cycle and high in the second, from a register. Register addresses and reset
values are in the interface note.

The APB copy of each setting (link mask, frame length) is the only source. A
write completes into the APB copy at once. A separate transfer register carries
the settings to ``core_clk`` by a toggle handshake: the APB side loads it and
flips its request toggle only while no handshake is in flight; the core side
sees the flip through a two-flop synchronizer, takes the held data, sets its
settings-valid flag and returns its toggle. The APB side starts a transfer
whenever one is idle and either a setting was written since the last transfer
or the synchronized settings-valid flag is low. Either reset therefore leads to a
complete resend without any reset crossing: a core reset clears the flag, and
an APB reset marks the settings changed. The allocator grants nothing while the
flag is low.

Counters are 16-bit and saturating, in the ``core_clk`` domain: per region
frames, frame ID errors, length errors and stray words; per link frames sent,
frames lost and lock losses. A write to CONTROL sends a command (snapshot,
clear or both) over a second toggle handshake with its own held data. In the
core cycle that applies it, the snapshot copies every counter into the snapshot
bank, then a clear sets every counter to zero; an event in that cycle is
counted into the snapshot's value if it came before the edge and is lost to a
clear. Writes that arrive while a command waits behind the one in flight are
merged into one command. APB reads of counter addresses return the snapshot
bank; while a command is in flight they complete with ``apb_pslverr`` high and
data zero. The bank changes only when a snapshot is applied and on an APB
reset, so no read sees it change. A command waits while the counters are in
reset and is applied after it.

Resets
------

Both resets assert asynchronously and are released through two-flop
synchronizers in the top. The slices take the synchronized core reset. The
counters take it two core edges later, so that they change only at clock
edges, and leave reset with it. The snapshot bank and the command
handshake's core side take the APB reset through a synchronizer on
``core_clk``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - leaves running
   * - ``core_rst_n``
     - 8 core cycles (57 ns, 1.2 APB cycles)
     - intakes, allocator, counters, slices, settings-valid
     - backbone, APB registers, snapshot bank, command handshake
   * - ``apb_rst_n``
     - 4 APB cycles (200 ns, 28 core cycles)
     - APB registers, the settings handshake's APB side, the command
       handshake, snapshot bank
     - the rest of ``core_clk``, which keeps its last settings until the
       resend

``region_ready`` comes from registers cleared by the synchronized reset at a
clock edge, so it never changes between edges. It is low from the first edge
after ``core_rst_n`` falls until the intake leaves reset, and no word is taken
in that time. A word that a region hands over at the edge ending the cycle in
which ``core_rst_n`` falls is lost with the rest of its frame, like every
frame cut by the reset. ``link_locked`` is cleared in reset, so no link of a slice in reset is
granted. A settings transfer in flight when either side resets completes with
the data held, or restarts from the APB copy. A command in flight at an APB
reset is applied if the core has already taken it, and is dropped otherwise.
A transfer whose setup phase falls in the first or second APB cycle after
``apb_rst_n`` rises completes, possibly with a second wait state, and sees a
command in flight: STATUS bit 1 reads 1, and a counter read returns zero with
``apb_pslverr`` high. From the third cycle on, transfers are normal.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. Chains are stitched by placement, one
clock domain per chain: three in each slice and four of the top's own (three on
``core_clk``, one on ``apb_clk``), 16 at the top ports. ``test_mode`` bypasses
the reset synchronizers and enables every clock gate. In ``shift`` every clock
runs at 25 MHz.

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, on each intake's skid
and frame registers, each link's write path and each counter group. The framer
and encoder run every cycle.

Floorplan
---------

The die is a 3:1 strip. The top strip along the north edge carries the
intakes under their pins, the allocator and counters at the centre, and the APB
slave at the west end. The four slices sit below it in a row with 40 um plain
channels. The outline is derived in the Floorplan note from the synthesized
area and the SRAM stack, and was confirmed by the global and detailed routes
of both levels.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``842a4f4``, with this outline:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 4,104.96 x 1,368.36 um (3.00:1)
   * - slice (four in a row)
     - 976.80 x 846.72 um, 50.1% starting utilization
   * - top strip
     - 484.42 um, the top's cells at 40% of its rows
   * - channels between slices
     - 39.84 um
   * - margins west, east, south
     - 38.88, 39.36, 37.22 um

After the freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

For release 2.0 the RTL is frozen again at commit ``c867143``, for
Revision B below, which moves the lock filter from release 1.2's ECO into
the RTL. It adds 16 registers and their OR gates to the top and changes
nothing in the slice, so the outline above stands as locked. The top's own
logic synthesizes to 36,885 cells and 651,027 um2 (release 1.1: 36,672 and
648,951 um2), which the strip's 40% row use absorbs. The other 181 cells
come from synthesis mapping the allocator's live-link logic again round
the filtered term; the equivalence check proves the netlist equal to the
RTL. Release 1.2's ECO is retired from the tree with it: its patches,
sign-off configuration and make rules stay at release 1.2's commit
``1354daf``, which ``make release-1.2`` builds, and ``make signoff`` builds
release 2.0 alone.

For release 2.1 the RTL is frozen again at commit ``41ecd07``, for
Revision C below, which changes only the allocator's rank terms. A
metal-only ECO on release 2.0's layout cannot carry it: the term behind
each of the 120 registers of the pairwise order needs two spare gates, 240
in all, where 63 spare logic cells lie within reach of those registers
(run R43). Release 2.1 is therefore a new layout of both levels with
release 2.0's flow, outline, pin order and supply straps; the slice's RTL,
netlist and layout are unchanged, and the top keeps release 2.0's ports,
pin shapes, pin order and outline (sign-off's frozen check, R45). The top's
own logic synthesizes to 37,098 cells and 652,858 um2, 213 cells and
1,831 um2 more than release 2.0, which the strip's 40% row use absorbs.
The rank path keeps its one cycle: the top signs off at +0.334 ns of setup
(R45).

For release 2.2 the RTL is frozen again at commit ``04b4312``, which mends
two faults of release 2.1 and adds no feature: rule 3's releases fall only
on regions that take no start, and the snapshot bank and the command
handshake leave the core reset (Admission and ready, Resets). The release
decision needs every region's start flag late in the cycle, so it is made
by a threshold network per region and takes effect through a register of
the admission unit, and each flag leaves its intake through one named kit
cell, which the layout carries on TopMetal2 where it is far from its loads
(Floorplan note). The slice does not change. The top's own logic
synthesizes to 39,576 cells and 675,726 um2, 22,868 um2 more than release
2.1, which the strip's 40% row use absorbs.

Power
-----

The 3% static IR-drop limit is split 1.5% to the top and 1.5% to a slice,
because their drops add. Supplies enter at the west and east ends of the
TopMetal2 straps, where the stitched segments join.

Revisions
---------

Revision B: lock filter (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A serializer can drop its lock for a single cycle, for example while it
adjusts its phase. Under release 1.1 such a glitch takes the link out of the
grant pool, so that a frame start can find one link fewer for a few cycles.
For the next mask revision a link leaves the pool only when its lock has read
low in two consecutive core cycles. Release 1.2 made the change by an ECO
on the release 1.1 layout (ECO note). Release 2.0 carries it in the RTL,
where the filter registers are scan flip-flops on the top's chains like
every other register.

- The top keeps, beside its sample ``link_locked_q`` of each slice's
  ``link_locked``, a filtered lock ``link_locked_filtered_q``, which is high
  while either of the last two samples is high. It takes the place of the
  sample in the live-link term above.
- Liveness falls after the second consecutive low sample of ``link_locked``
  and rises with the first high sample, as before. With L(t) the lock pin in
  cycle t, a link is live in cycle t only if L(t-2) or L(t-3) is high (release
  1.1: L(t-2)). A one-cycle low on the lock pin therefore never reaches the
  allocator, and a longer low takes the link out three cycles after the pin
  falls, one cycle later than before. The pin's rise makes the link live two
  cycles later, as before.
- Masking over APB acts as before, and so do the grant pool's four cycles
  for a link that stops being live while idle.
- The lock-loss and lost-frame counters are kept in the slice and do not
  change: every fall of ``link_locked`` counts a lock loss, including a
  one-cycle glitch, and a frame whose end character goes out while
  ``link_locked`` is low counts as lost.
- The latency bound (12 cycles), the backbone's two cycles and the
  throughput with 16 and with 12 live links hold as before: 4,000 link words
  and 3,922 hit words per 1,000 cycles with 16 links and 3,000 and 2,941.5
  with 12, in the testbench's sustained runs of 64-word frames (link words
  count every symbol divided by 4, hit words the payload alone). The filter
  delays only a link's departure from the pool, and a link is taken out no
  earlier than under release 1.1.
- A one-cycle low of the lock pin is not a loss of lock in the sense of the
  allocator's pool: a link reports loss of lock by two consecutive low
  samples. The slice's counters still count every fall.

Revision C: leaving links rank last (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under Revision B a link whose lock falls or whose mask is set while it is
idle stays in the grant pool for 4 cycles, so that a start admitted under the
old count still finds a link. It keeps its place in the ranking there. With
all 16 links live and empty, region 5 reserved and ``link_lock[0]`` low from
cycle 100, link 0 stops being live in cycle 103 and stays in the pool to
cycle 106. It ranks first on 0 committed words and the lowest index, takes
region 5's start granted in cycle 105 while 15 live links are idle, and the
frame is lost, since its end character goes out with the lock low. A link
just masked does the same, and its frame is sent to a link that the
integrator has taken out of use.

Revision C changes the ranking alone:

- A link of the pool is countable or in its window (Allocator above). Every
  countable link ranks ahead of every window link. Countable links rank among themselves by committed
  words and index as before, and so do window links.
- The k-th admitted start still takes the k-th link of the pool, so the starts
  of a cycle go to countable links first. A window link is granted a start
  only when every countable link of that cycle is granted one too. Admission
  never admits more starts than the countable links of the cycle whose count
  admitted them less the claims on them, so a window link takes a frame only
  when links counted for its admission (at most three cycles before the
  grant) have stopped being live since and no countable link is free. That
  frame is sent on the leaving link and counted as lost when its lock is
  low, as in Revision B. No admitted start is left without a link, and no frame is
  split.
- The allocator's assertion on committed words holds for countable links,
  and a second assertion checks that no window link is granted while a
  countable link of the same cycle is not.
- Admission, the pool's membership, the 4-cycle window, the lock filter, the
  counters and the slice do not change. Only the ranking terms of the
  allocator's rank counts change, by a choice between two terms for each
  pair of links, so the grant still comes one cycle after admission. The
  latency bound (12 cycles), the backbone's two cycles and the throughput
  with 16 and with 12 live links hold as before.
- Release 2.1 carries Revision C. A metal-only ECO on release 2.0's layout
  was tried first and cannot be made (RTL freeze, below), so release 2.1 is
  a new layout of both levels' RTL with release 2.0's flow, outline, pins
  and supply straps; the slice's RTL and layout do not change.
