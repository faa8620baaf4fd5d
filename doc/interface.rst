Piautos-ROC interface
=====================

All ports are synchronous to ``core_clk`` except the APB group (``apb_clk``),
the two resets (asynchronous assertion) and the test inputs. Widths are for
``LINKS_PER_SLICE`` = 4 (16 links).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - north, centre
     - core clock, core reset (low active)
   * - ``region_data``
     - in
     - 512
     - north
     - region r on bits 32r+31:32r
   * - ``region_valid``, ``region_sof``, ``region_eof``
     - in
     - 16
     - north
     - word valid, frame start, frame end
   * - ``region_ready``
     - out
     - 16
     - north
     - word taken at the edge where valid and ready are both high
   * - ``link_symbol``
     - out
     - 160
     - south
     - link l on bits 10l+9:10l, bit 10l+9 sent first
   * - ``link_lock``
     - in
     - 16
     - south
     - serializer lock, synchronous to ``core_clk``; from release 1.2 a
       one-cycle low leaves the link live (plan, Revision B)
   * - ``backbone_in``
     - in
     - 128
     - west
     - neighbour's bus
   * - ``backbone_out``
     - out
     - 128
     - east
     - ``backbone_in`` two cycles later
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1
     - west
     - APB clock and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - west
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - west
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - west
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - west
     - APB response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - west
     - scan chains (tied low in RTL, stitched in the layout)

A region keeps ``region_valid`` and its word stable until the word is taken.

Slice ports
-----------

L is ``LINKS_PER_SLICE``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - north
     - clock, reset already synchronized by the top
   * - ``bcast_data``, ``bcast_valid``, ``bcast_last``
     - in
     - 512, 16, 16
     - north
     - the broadcast
   * - ``alloc_start``, ``alloc_region``
     - in
     - L, 4L
     - north
     - grant of a region's frame to a link
   * - ``queue_words``
     - out
     - 9L
     - north
     - words written and not yet read, per link
   * - ``link_locked``
     - out
     - L
     - north
     - registered lock, low in reset
   * - ``link_event_sent``, ``link_event_lost``, ``link_event_lock_loss``
     - out
     - L each
     - north
     - one-cycle counter pulses
   * - ``link_symbol``, ``link_lock``
     - out, in
     - 10L, L
     - south
     - as at the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - north
     - the slice's three chains

Slice input rule
~~~~~~~~~~~~~~~~

The slice relies on two rules for the grants on its pins, which the top's
allocator keeps on every link l:

- ``alloc_start[l]`` is never high while link l still takes a frame, that is
  from the cycle of its grant up to and including the broadcast cycle that
  carries ``bcast_last`` for the frame's region.
- ``alloc_start[l]`` is never high while 8 frames of link l are granted and
  not yet counted as sent. A frame counts as sent from the third cycle after
  its ``link_event_sent[l]`` pulse, which is when a grant made on the top's
  lowered frame count reaches the slice.

The boundary FIFO of a link holds 8 frames. Under these rules a ninth frame
opens its entry at least 10 cycles after the head frame has left the FIFO, so
no grant meets a full FIFO.

Slice timing
~~~~~~~~~~~~

Cycle c is the cycle in which ``alloc_start[l]`` and the frame's first word are
on the slice's pins.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - first word written to the SRAM
     - end of c+3
   * - ``queue_words[l]`` counts the first word
     - c+4
   * - start character on ``link_symbol``, empty queue
     - c+7
   * - end character of an n-word frame at full rate
     - c+4n+11
   * - ``link_event_sent``, and ``link_event_lost`` if ``link_locked`` was low
       with the end character
     - the cycle after the end character
   * - ``link_event_lock_loss``
     - the cycle after ``link_locked`` falls

In reset and in the first cycle after it, ``link_symbol`` carries K28.5 coded
for positive running disparity (``1100000101``). The next symbol is K28.5 for
negative disparity, and the running disparity follows from there.

APB registers
-------------

Addresses are byte addresses. A read of an unlisted address returns zero with
``apb_pslverr`` high; a write to it, or to a read-only register, is ignored with
``apb_pslverr`` high.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x524F4301
     - block identifier
   * - 0x004
     - LINK_MASK
     - RW
     - 0x0000
     - bit l set: link l takes no new frame from the fourth core cycle
       after the core applies the mask, which has passed once STATUS bit 0
       reads low
   * - 0x008
     - FRAME_LENGTH
     - RW
     - 0x0400
     - bits 15:0, frame length limit in words
   * - 0x00C
     - CONTROL
     - WO
     - 0
     - bit 0 snapshot, bit 1 clear; reads as zero. A write with both bits
       zero sends no command and leaves STATUS bit 1 low
   * - 0x010
     - STATUS
     - RO
     - 0
     - bit 0 settings transfer in flight, bit 1 command in flight, bit 2
       settings valid in the core
   * - 0x100 + 16r
     - REGION_FRAMES[r]
     - RO
     - 0
     - snapshot of frames started by region r
   * - 0x104 + 16r
     - REGION_ID_ERRORS[r]
     - RO
     - 0
     - snapshot, frame ID errors
   * - 0x108 + 16r
     - REGION_LENGTH_ERRORS[r]
     - RO
     - 0
     - snapshot, length-limit closes and word-less closes
   * - 0x10C + 16r
     - REGION_STRAY_WORDS[r]
     - RO
     - 0
     - snapshot, words dropped outside a frame
   * - 0x200 + 16l
     - LINK_FRAMES_SENT[l]
     - RO
     - 0
     - snapshot, frames sent on link l
   * - 0x204 + 16l
     - LINK_FRAMES_LOST[l]
     - RO
     - 0
     - snapshot, frames sent while lock was low
   * - 0x208 + 16l
     - LINK_LOCK_LOSSES[l]
     - RO
     - 0
     - snapshot, falls of lock

Bits 31:16 of LINK_MASK and FRAME_LENGTH and bits 31:3 of STATUS read as zero,
and writes to them are ignored. Counter registers read zero in bits 31:16. A
read of a counter while a command is in flight returns zero with
``apb_pslverr`` high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - several frame starts in one cycle
     - admitted in rotating priority from the round-robin pointer; each gets a
       different link, in ranked order
   * - mask or lock falls in the cycle of a grant
     - the grant stands; an idle link stays in the grant pool in the cycle
       it stops being live and the three cycles after (for example 103 to
       106), a receiving link keeps its frame
   * - starts in a cycle in which links are in their 4-cycle window (release
       2.1)
     - countable links take the starts first, in ranked order; a window link
       gets a start only when every countable link of the cycle gets one
       (Revision C; release 2.0 ranked window links with the others)
   * - lock pin low for one cycle (release 1.2)
     - the link stays live and in the grant pool; the slice still counts the
       fall as a lock loss, and a frame whose end character is on
       ``link_symbol`` in the cycle after the low cycle as lost
   * - lock pin low for two cycles or more (release 1.2)
     - the link stops being live three cycles after the pin falls (release
       1.1: two cycles), and then leaves the pool as above
   * - APB write during a settings transfer
     - the write completes at once; a new transfer follows the one in flight
   * - counter event in the cycle of a snapshot
     - the snapshot holds the value before the event
   * - counter event in the cycle of a clear
     - the counter reads zero afterwards; the event is lost
   * - snapshot and clear in one write
     - the snapshot takes the values before the clear
   * - CONTROL write while a command is in flight
     - the write completes; the new command follows the one in flight, and
       writes that arrive while it waits are merged into it (their bits
       ORed), which applies its snapshot before its clear
   * - counter read while ``core_rst_n`` is low, or in any cycle around its
       fall or rise
     - returns the snapshot bank's value with ``apb_pslverr`` low, since a
       core reset leaves the bank as it is; zero with ``apb_pslverr`` high
       only while a command is in flight, as at any time
   * - CONTROL write while ``core_rst_n`` is low
     - the write completes; the command stays in flight (STATUS bit 1 high)
       until the counters leave reset and is then applied, so a snapshot
       takes the cleared counters
   * - access whose setup phase falls in the first or second APB cycle after
       ``apb_rst_n`` rises
     - completes (a second wait state is possible); STATUS bit 1 reads 1 and
       a counter read returns zero with ``apb_pslverr`` high
   * - a counter at 0xFFFF
     - stays at 0xFFFF until cleared
   * - two links with equal committed words
     - the lower index is ranked first
   * - settings written while ``core_rst_n`` is low
     - the writes complete; after the release the core may first take the
       settings of a transfer that started before the writes, and takes the
       new ones with the next transfer (STATUS bit 0 low)
   * - frames of one region on different links
     - no order between links; frames of a region on one link keep their
       order
