Design review
=============

The architecture plan was reviewed against the requirements before any design work, and the changed
plan was reviewed a second time (DR-13 to DR-18). DR-19 and DR-20 come from the workload run and
its traces after the RTL was written, and changed the control word rules. Each finding was shown with a concrete failing
case, and the plan was fixed as stated. The fixes are part of the Huemul-LLR specification and the
Huemul-LLR interface specification. Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Frames *s* + 1 and *s* + 140 to *s* + 170 are lost. A 7-bit offset counted from the previous
       range cannot reach *s* + 140, the full coalescer holds its ranges and the scanner rereads one
       word for ever. *c* stays at *s* and the sender stops at 512 outstanding frames.
     - high
     - Each range is a 9-bit offset from *c* + 1 and a 2-bit length, which reaches every outstanding
       frame. A range that cannot be placed is left for a later word, and each pass restarts at *c*'s
       word.
     - ``+test=dr_loss``, reference model (five-loss case, burst of 200)
   * - DR-2
     - An ACK word with zero range fields decodes as a NACK of the four frames after *c*, so every
       ACK word causes four needless replays and new frames starve.
     - high
     - The type field counts the ranges, and only counted ranges are decoded.
     - ``+test=dr_ctl``, ``+test=smoke`` (no replay without loss)
   * - DR-3
     - One flipped bit turns cumulative ACK 150 into 406. Frames 150 to 405, still missing at the far
       end, are freed and can never be resent, and the port stalls.
     - medium
     - A CRC-5 over the word. A failing word is dropped and counted. Extended by DR-14.
     - ``+test=dr_ctl``, ``+test=workload``
   * - DR-4
     - Side A resets its core while B has frames 2,700 to 3,099 outstanding. A's window restarts at 0,
       so 2,700 looks like an old duplicate and is replayed for ever. A lost INIT or INIT_ACK leaves A
       waiting for good.
     - high
     - INIT_ACK echoes the INIT's number and carries the responder's oldest unacknowledged number,
       which sets A's window. INIT repeats every ``REPLAY_TIMEOUT``. Delivery again after a reset is
       specified.
     - ``+test=dr_init``, reference model (one-sided reset)
   * - DR-5
     - ``pcs_rst_n2`` alone resets the write pointer of the receive crossing while the core read
       pointer stays at 5. The core reads 11 stale words, and the transmit crossing resends entries 0
       to 4.
     - high
     - Each domain's reset is synchronized into both clocks of each crossing, both pointers reset
       together, and each side stays in reset until the other has seen it.
     - ``+test=reset_pcs``
   * - DR-6
     - With 288-beat frames the ring fills inside frame 103 while the oldest frame, 100, needs a
       replay. The replay waits for a frame boundary, frame 103 for ring space, and the space for
       frame 100's ACK.
     - high
     - A first beat is taken only when the ring has room for a 288-beat frame and an index entry is
       free, and both are reserved at that beat.
     - ``+test=dr_ring``, reference model (ring full, oldest lost twice)
   * - DR-7
     - Two copies of a frame arrive back to back. The second copy's lookup reads the bitmap before the
       first copy's receipt is written, and the frame reaches ``sw_rx`` twice.
     - high
     - Receipts in flight are merged into the lookup word, and the second copy waits for the first
       copy's outcome. A number already queued for replay is not queued again.
     - ``+test=dr_dup``, pipeline model
   * - DR-8
     - The scanner marks a gap NACK-sent, but a receipt takes the write port and the scanner's write
       waits. The next read of that word lacks the marks, and the gap is NACKed again with a second
       timer.
     - medium
     - The waiting scanner write is the third source merged into the read word.
     - ``+test=dr_dup`` (no range NACKed twice within one gap timeout), pipeline model
   * - DR-9
     - Minimum-size frames give a first beat every second cycle. Each lookup takes the read port, so
       the scanner reads one word every two cycles.
     - medium
     - Only frames that are not beyond the newest number use the read port.
     - ``+test=dr_dup`` (scan rate)
   * - DR-10
     - A new frame's bank write wins over a replay read, the read slips one cycle, and with one beat
       buffered ``mac_tx_tvalid`` falls inside the replay frame. Throughput drops below 100%.
     - medium
     - A replay frame starts once the whole frame or nine of its beats are buffered, or two beats
       with no new-frame beat on ``mac_tx`` in the eight cycles before, so that no slip from a write
       still on its way can make a later beat late. The first replayed beat reaches the MAC in cycle
       13 of 16.
     - ``+test=dr_replay +then=replay_gap``, ``+test=workload`` (both figures)
   * - DR-11
     - With the partner silent or an INIT pending, ``sw_tx_tready`` stays low and a configuration
       frame never reaches the decoder. At power-up this happens on every port.
     - medium
     - Outside UP, data frames are accepted and dropped with a count. Every register's reset value
       is specified.
     - ``+test=config``
   * - DR-12
     - The plan's 0.1 um² a cell ignores 6,600 scan flops at 0.3645 um², which take 2,400 um² alone. An
       80 x 80 um partition would be 69% utilized, not 54%.
     - high
     - The partition is sized from its flop count (95 x 95 um), and the arm, notch, band and link
       lengths follow. Every figure is redone from the first synthesis.
     - flow: floorplan check in CI
   * - DR-13
     - The newest number moved at a frame's first beat, so the scanner NACKed a frame still arriving.
       The sender wrote that frame's index entry only at its last beat, so the replay read an old entry
       and sent other data under the frame's number.
     - high
     - The newest number moves only at the last beat of an accepted frame with a good FCS. A frame is
       outstanding only once its index entry is written. NACKs of numbers not outstanding are counted
       and dropped.
     - ``+test=dr_dup``
   * - DR-14
     - The CRC-5 passes two-bit errors 31 bits apart and one random corruption in 32. A false ACK freed
       a lost frame, and the port stopped.
     - high
     - Only ACK words free frames. ACK, INIT and INIT_ACK words carry a CRC-32 in bits [36:5]. In a
       NACK word the cumulative field only locates the ranges. ACK words keep flowing between NACK
       words.
     - ``+test=dr_ctl``, reference model (CRC vectors)
   * - DR-15
     - ``sw_tx_tready`` could not fall inside a frame, but a 200G MAC must stall a 256 Gb/s stream
       inside long frames, so the beats taken from the switch had nowhere to go.
     - high
     - Ring and index are reserved at the first beat. Inside a frame ``sw_tx_tready`` follows the
       MAC's backpressure through a skid buffer. Replays still start only at frame boundaries.
     - ``+test=dr_ring``
   * - DR-16
     - After a core reset of one side, the partner still held bitmap bits and gap timers of the old
       numbering, and frames of the old numbering were still on the link. New frames were dropped as
       duplicates of old ones, and old frames were taken as new.
     - high
     - INIT is held off for ``INIT_HOLDOFF`` cycles after the reset. On INIT the partner clears all 64
       bitmap words and its gap timers before it sends INIT_ACK. The receive side drops data frames
       until its window is set.
     - ``+test=dr_init``, reference model (one-sided reset)
   * - DR-17
     - A core reset in mid-frame left the cut frame open on ``sw_rx`` and ``mac_tx``, and the next
       frame was joined to it.
     - medium
     - After a core reset each output first sends a closing beat with ``tlast``: ``sw_rx`` with the
       error bit, ``mac_tx`` with the abort bit ``tuser[13]``. The receivers discard the frame it
       closes.
     - ``+test=dr_cut``, ``+test=reset_core``
   * - DR-18
     - An 8-beat replay FIFO is shorter than the store round trip, so a long replay ran at 8 beats in 9
       cycles.
     - medium
     - The FIFO holds 16 beats, and store reads are issued only against reserved FIFO slots.
     - ``+test=dr_replay``, ``+test=workload``
   * - DR-19
     - The workload lost 3% of control words. A frame arrived with an FCS error, and the only NACK
       word that named it was lost, so the gap waited a whole ``GAP_TIMEOUT``. The 1,024-beat ring
       filled meanwhile and new frames waited, so ``port_beats_pct`` read 99.81.
     - medium
     - NACK words leave at once, the first move of *c* after a NACK sends an ACK word, and every range
       is sent again once in a repeat word at the second ``ACK_INTERVAL`` tick.
     - ``+test=workload``, ``+test=dr_dup`` (repeat window)
   * - DR-20
     - With the repeat word, a frame whose first NACK arrived had usually started its replay before the
       repeat came, so it was replayed twice and every loss cost its frame's length twice on the line.
     - medium
     - The transmit side drops a NACK of a number whose replay started within 2 × ``ACK_INTERVAL`` +
       64 cycles. ``GAP_TIMEOUT`` must exceed that window, and both ends use one ``ACK_INTERVAL``.
     - ``+test=reset_core`` (no replay timeout), ``+test=workload`` (replay counts)
