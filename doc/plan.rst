Huemul-LLR specification
========================

Huemul-LLR is the link-level retry block for four 200G ports of a scale-out switch. Every data frame
that the switch sends on a port is numbered, kept in a replay store and passed to the MAC. The far
end acknowledges frames with a cumulative ACK and asks for lost ones with NACK ranges. Both travel as
64-bit control words beside the data, on the PCS. Frames that arrive are accepted in any order inside
a window of 2,048 frames, delivered to the switch once, and the gaps are NACKed again when their
timers expire. Each port sustains one 256-bit beat per core cycle in each direction, retransmissions
included. You send a port's frames on ``sw_tx`` and receive the partner's on ``sw_rx``, and you
configure the port with configuration frames on the same two streams.

The block is built in ASAP7 at 1.0 GHz as one top level, ``llr_top``, that places one hardened
partition, ``llr_port``, four times. This document is the specification and user guide of the design.
What is seen at the ports and registers, with every format and every ordering rule, is given in the
interface specification. How the block is fitted into a chip is given in the integration notes.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Item
     - Name
     - Notes
   * - Top level
     - ``llr_top``
     - Replay store, bank controllers, store links, configuration decoder, PCS register stages
       (about 16,000 cells, 16 macros)
   * - Partition
     - ``llr_port``
     - One port (about 25,000 cells, 3 macros), instances ``u_port0`` to ``u_port3``
   * - Core clock
     - ``core_clk``
     - 1.0 GHz from the switch core clock tree, for the top and all partitions
   * - PCS clocks
     - ``pcs_clk0`` to ``pcs_clk3`` (top), ``pcs_clk`` (partition)
     - 781.25 MHz (1.28 ns) from each port's SerDes, asynchronous to ``core_clk`` and to each other
   * - Resets
     - ``core_rst_n``, ``pcs_rst_n0`` to ``pcs_rst_n3`` (top), ``pcs_rst_n`` (partition)
     - Active low and asynchronous at the pin, synchronized in each domain, then applied
       synchronously
   * - Modes
     - ``func``, ``shift``
     - ``shift`` runs every clock at 100 MHz with ``scan_en`` and ``test_mode`` at 1

No flop has an asynchronous reset, because no ASAP7 scan flop has one. Each level passes each reset
pin through its own two-flop synchronizer (``llr_reset_sync``) in the domain that the pin resets. In
``test_mode`` the synchronizer passes the pin through, so that scan controls the reset. The partition
synchronizes its own ``core_rst_n`` and ``pcs_rst_n``, and the top synchronizes its pins for its own
flops only. The SDC of every mode names these clocks exactly.

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% OCV. The port budgets are 450 ps on the
switch side (a neighbour across a channel), 380 ps on the MAC side (abutting) and 520 ps for the PCS
words (of ``pcs_clk{n}``), for inputs and outputs alike, counted from the mean clock arrival at the
port registers. Setup is checked at SS, 0.63 V, 100 C, and hold there and at FF.

Sequence numbers and control words
----------------------------------

Sequence numbers are 12 bits wide, twice the receive window. The transmitter keeps at most 512
frames outstanding, so that a NACK offset of 9 bits reaches every one of them. Frames are 64 to 9,216
bytes long (2 to 288 beats), and the switch presents the beats of a frame back to back.

A control word is an ACK, a NACK with one to four ranges, an INIT or an INIT_ACK. The type field
counts the ranges, so only the ranges that exist are decoded. Every word carries a CRC-5, and the ACK,
INIT and INIT_ACK words carry a CRC-32 as well, because a false ACK would free a frame that the far end
never got. A NACK word has no CRC-32. Its cumulative field only locates the ranges and never frees a
frame, so a corrupted NACK that passes the CRC-5 costs at most a needless replay. A word that fails is
dropped and counted, which turns corruption into loss that the timers recover. The bit layout and the
CRC definitions are in the interface specification, section Control words.

The protocol relies on the link keeping the order of the frames, and of the control words, in each
direction. An ACK word sent before an INIT is then taken before that INIT's INIT_ACK.

When a port leaves reset or is enabled, its transmitter waits ``INIT_HOLDOFF`` cycles so that frames of
the old numbering leave both MACs and the link. It then sends INIT with its first sequence number and
repeats it every ``REPLAY_TIMEOUT`` until an INIT_ACK echoes that number. The partner clears its whole
bitmap and its gap timers before it answers. A port in its holdoff ignores a received INIT, because its
answer would open the sender's window while frames that the port sent before its reset may still be on
the link. The sender resends the INIT later. The first number is always 0, so an INIT_ACK cannot be
told from the answer to an earlier INIT, and both the holdoff and the resend interval must exceed the
round trip of the link with the partner's answer. The INIT_ACK carries the partner's oldest
unacknowledged number, which starts the reset side's receive window where the partner's outstanding
frames start. If the partner's INIT has already set the receive window, because both sides are
starting, a later matching INIT_ACK leaves the window as it is. Setting it again would clear the bits
of frames that were delivered and acknowledged in the meantime and that the partner has freed, so they
could never be sent again. The reference model deadlocks in that way when both sides reset within a few
tens of cycles of each other. Clearing ``enable`` unsets the receive window as a core reset does.
Frames that were delivered before either and not yet acknowledged are therefore delivered again
afterwards. These are the only cases in which a frame reaches the switch twice.

Partition units
---------------

Transmit sequencer
~~~~~~~~~~~~~~~~~~

The sequencer takes data frames from ``sw_tx``. A configuration frame does not enter the skid
buffer. In every link state its first beat goes from the switch pins straight to the configuration
decoder port and its other beats are dropped, so a command never waits behind data beats that the
MAC holds. In the UP state the sequencer gives every data frame the next sequence number, sends it
to ``mac_tx`` and has its beats written to the port's ring of 1,024 beats in the replay store. It
takes a frame's first beat only when the ring has room for a 288-beat frame and an index entry is
free, and it reserves both at that beat. Inside a data frame ``sw_tx_tready`` follows the MAC's
backpressure through a two-entry skid buffer, because a 200G MAC must be able to stall a 256 Gb/s
stream inside a long frame. The admission is therefore decided at the switch pins: once the skid
buffer has taken a first beat, every later beat of the frame must pass behind it with no wait but
the MAC's. The ring must then have room for the two beats of earlier frames that the skid buffer can
still hold as well, 290 beats in all. ``sw_tx_tready`` is registered, so it is raised at a frame
boundary only when both a data frame and a configuration frame could start. Otherwise it waits for
the offered first beat, which the switch holds stable, and is raised in the next cycle if that
beat's kind may start. At the last beat the sequencer writes the index entry {ring start [9:0],
length in bytes [13:0]} at the sequence number's low nine bits. Only from then on is the frame
outstanding, which means that a NACK or the replay timer can name it.

Ring space and index entries are freed when an ACK word advances the cumulative ACK. The ring tail
is the start of the oldest outstanding frame, which the sequencer reads from the index after every
ACK that it applies. A read that returns in the cycle of a later ACK gives a start that is older
than the new oldest frame, so it is still taken as the tail and the index is read again. The tail
then keeps moving when ACKs advance the cumulative ACK every second cycle. The ring space of a frame
whose replay reads are still being issued is kept until they are issued, so a new frame never
overwrites beats that a replay still has to read. A replay timer runs while frames are outstanding
in UP and restarts whenever the cumulative ACK advances. When it expires, the oldest outstanding
frame is queued for replay as if it had been NACKed, so a lost tail frame is recovered. After
``DOWN_LIMIT`` expiries in a row without progress the port goes DOWN. In every state but UP, data
frames are accepted and dropped with a count, so a configuration frame never waits behind one.

Retransmit scheduler
~~~~~~~~~~~~~~~~~~~~

The control word decoder takes a word every core cycle, because the PCS cannot be held off and a word
can come every 1.28 core cycles while a NACK word names up to 16 numbers. In the cycle after it takes a
NACK word it judges every named number against the outstanding window and counts the stale ones in
``NACK_STALE`` at once, up to 16, which the counter adds in one step. The first number of each range is
compared with both ends of the window, and the next three by equality with the ends less one to three,
as a range of four can pass an end of the window of at most 512 numbers only once. This is the only
place that counts stale numbers.

In the same cycle the scheduler judges every outstanding number of the word at once, against the
numbers that are queued, being read or inside a replay window and against the earlier ranges of the
word. In the next cycle it writes the new numbers behind the queue's tail, in the order of the word, as
many as the queue has room for. A held number is found in a range of four by comparing its upper ten
bits with those of the range start and of the start plus four, so the 19 held numbers cost 76 such
comparisons in place of 304 full ones. The numbers being written in a cycle are compared with the next
word too, because they reach the queue's registers only at the end of that cycle. The word's first
number also goes to the scheduler alone in the decode cycle, unjudged, so the NACK to MAC latency is
kept, and the scheduler's own window check drops it if it is stale. While the scheduler writes the word
before, or a replay timeout waits, the first number goes with the others instead. A replay timeout is
queued in a cycle in which no word is being written.

The scheduler keeps a queue of eight numbers. A number that is already queued is not queued again, and
a number that is no longer outstanding is dropped without a count. A number that finds the queue full
is dropped without a count, and the far end NACKs it again in its repeat word or when its gap timer
expires. For the number at the head of the queue the scheduler reads the index entry, then issues one
store read a cycle, each only against a reserved slot of the 16-beat replay FIFO. The output mux starts
a replay frame at a frame boundary once enough of it is in the FIFO that no later beat can arrive too
late (see Replay start). A replay that is ready has priority over a new frame at a boundary. Replayed
frames carry the retransmitted flag and are not written to the store again.

The far end sends every NACK range twice, and the repeat usually arrives after the first replay has
started, when the number is no longer queued. The scheduler therefore keeps the numbers of its last
eight started replays, each with a down counter, and drops a NACKed number that matches one of them
for 2 × ``ACK_INTERVAL`` + 64 cycles from the replay's first store read, without a count. The window
is taken from the port's own ``ACK_INTERVAL``, because the partner's setting is not known here, so
both ends should use the same setting. A fixed window for the largest setting (2 × 255 + 64 cycles)
would drop the NACK that follows a lost replay, which comes one ``GAP_TIMEOUT`` after the first,
whenever ``GAP_TIMEOUT`` is below about 600 cycles. The ``GAP_TIMEOUT`` must therefore exceed the
window (interface specification, section Settings). The compare with the eight numbers runs beside
the queue's own duplicate compare, against registered live flags, so it adds no stage to the NACK
path. A replay queued by the replay timer ignores the window.

The output register of ``mac_tx`` has a hold register behind it, and the mux offers a beat whenever
the hold register is empty, which is a registered condition. ``mac_tx_tready`` only enables the
loads of the two registers and of their flags, so the MAC's handshake reaches no counter, FIFO pop,
store write enable or replay credit in the same cycle. A frame whose last beat is taken reaches the
sequencer through a register, with the number after it formed ahead, and the sequencer applies it in
that cycle, so the frame is outstanding from the cycle after its last beat.

Receive tracker
~~~~~~~~~~~~~~~

The tracker keeps the cumulative ACK *c* and the newest sequence number received. A frame *s* is in the
window when (*s* − *c*) mod 4096 is between 1 and 2,048. Frames outside it are dropped as duplicates. A
frame beyond the newest number cannot be a duplicate and needs no bitmap lookup. Any other frame reads
its bitmap word at its first beat and waits in a short delay line until the outcome of an earlier copy
is known. The word is merged with every receipt between the last beat and the bitmap write, which are
the receipt being decided, the one at the write port and the write register, so two back-to-back copies
of a frame are never both accepted. The window is checked again in the cycle in which the word is used,
against the cumulative ACK of that cycle, because the scanner can pass the number while the lookup is
in flight. No further check is needed at the last beat, because *c* cannot pass the number of a frame
that is still arriving while its received bit is clear. Accepted frames go to ``sw_rx``. At the last
beat of an accepted frame with a good FCS the received bit is set and the newest number is advanced.
The newest number never moves at a first beat, so a frame that is still arriving is never taken for a
gap. A frame with a bad FCS is forwarded with ``sw_rx_tuser[0]`` set and is not recorded.

An 8-beat FIFO on ``sw_rx`` absorbs the switch's backpressure. A frame that would overflow it is cut:
its last stored beat is marked as the last beat with the error bit, its remaining beats are dropped,
and it is not recorded, so it is NACKed later. Until its window is set, by a received INIT or a
matching INIT_ACK, the tracker drops every data frame.

Gap scanner
~~~~~~~~~~~

The scanner reads one bitmap word a cycle, from the word that holds *c* + 1 up to the word that holds
the newest number, and then starts again. When *c* equals the newest number it stays on the word that
holds *c* + 1. It advances *c* over runs of received frames and clears their bits. It finds missing
frames whose NACK-sent bit is clear, hands them to the coalescer as ranges of up to four frames, sets
their NACK-sent bits and arms one gap timer for each range. A gap longer than four frames takes several
ranges. A range whose offset from *c* + 1 would exceed 511, or that finds no free timer or no free
place in the word being built, is left for a later pass, and *c* still advances. When a timer expires
it clears the NACK-sent bits of its range, so the scanner NACKs the frames that are still missing
again. The clear takes the write port only when receipts and the scanner leave it free, and it reaches
later reads through the same bypass as every write. It never touches a received bit, so a clear that
lands late, even after *c* has passed its range, costs at most one more NACK. A timer is released early
when *c* passes the end of its range. There are ``GAP_TIMERS`` timers per port, a parameter between 8
and 32 with 16 as default, to be tuned at the first synthesis. The timers are checked one a cycle in
turn, and a check takes effect in the next cycle, so an expired timer requests its clear at most
``GAP_TIMERS`` + 1 cycles after ``GAP_TIMEOUT`` has passed, later only while another clear waits for the
write port. A timer never expires early.

ACK coalescer
~~~~~~~~~~~~~

Every ``ACK_INTERVAL`` cycles the coalescer makes an ACK word with the current *c*, even if *c* has
not moved. It makes a NACK word as soon as a range is waiting, with every range waiting at that
time, and ranges that arrive while the PCS crossing is full join the word that waits. The NACK word
uses the current *c* as its reference, and a range that *c* has passed by then is trimmed or left
out. The first move of *c* after a NACK word means that a gap has filled, and it is acknowledged at
once rather than at the next tick. Both rules shorten the time for which a loss holds the partner's
ring, which the ring admission turns into idle cycles on ``mac_tx``. The words leave by priority
INIT_ACK, INIT, NACK, ACK, one a cycle, whenever the PCS crossing has room. ACK words keep flowing
between NACK words. The coalescer sends no ACK or NACK word while the window is not set, because its
number would mean nothing to the partner.

Every range sent is repeated once, because a lost NACK word would otherwise leave its frames missing
for a whole ``GAP_TIMEOUT``. The kept ranges of the first words sent between two ticks are collected,
up to four, and ranges that find the collection full are not repeated. The cycle before the next tick
the collection becomes the armed set, and the cycle before the tick after that the armed set is
packed into the repeat word, which is held until it leaves. The repeat is re-referenced to *c* and
packed in two registered stages of its own, apart from the first word's build, which is among the
longest paths of the partition. A held repeat goes ahead of a first NACK word and is replaced if it
has not left by the next tick. Every range goes out at most twice and holds a gap timer, so NACK words
hold back an ACK word by at most 2 × ``GAP_TIMERS`` words.

PCS crossings and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One asynchronous FIFO of eight words (Gray pointers, two-flop synchronizers) crosses each way between
``core_clk`` and ``pcs_clk``. Each domain's reset is synchronized into both clocks of each FIFO, and
each side stays in reset until the other side has seen the reset, so the two pointers always restart
together. The port registers hold the settings and the counters listed in the interface
specification, on the configuration bus from the top. Both CRCs of a received control word are checked
in ``pcs_clk`` before the word enters the crossing, and the two results replace the CRC-5 field, so the
control word decoder reads no CRC logic behind the crossing's read multiplexer.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Replay store
     - Four ``fakeram7_256x256`` banks a port. Ring address *a* [9:0] selects bank *a* [1:0] and row
       *a* [9:2], so consecutive beats go to consecutive banks.
   * - Bank controllers
     - One a port. A write and a read to one bank in one cycle give the write priority and the read
       slips one cycle. Waiting reads keep their order in an address queue that holds every read the
       partition can have outstanding (16), so a read is never refused.
   * - Store links
     - Two register stages each way on every port's store link, so every port sees the same store
       latency whatever its distance from its banks.
   * - Configuration decoder
     - Takes one command at a time from the four partitions in round-robin order, accesses the top's
       or a partition's registers and returns the response to the requesting port. A register stage
       next to each partition registers every configuration signal to and from it, so no path crosses
       the top in one cycle. The stage holds the command in a one-entry buffer whose empty flag drives
       ``cfg_req_ready``. Read data reaches the decoder 4 cycles after its strobe leaves. From
       ``cfg_req_valid`` to ``cfg_rsp_valid`` at the partition pins a command takes 10 cycles (5 for
       the top's registers or a bad status), plus at most 24 cycles behind the other three ports.
   * - PCS register stages
     - One register stage in each ``pcs_clk{n}`` domain next to the PCS edge, because the words
       travel up to 350 um.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 16 24

   * - Use
     - Macro
     - Count
     - Size (um)
     - Ports and clock pins
   * - Replay store
     - ``fakeram7_256x256``
     - 16 (top)
     - 33.25 x 84
     - 1RW, ``clk``
   * - Frame index, even and odd sequence numbers
     - ``fakeram7_256x32``
     - 8 (2 a partition)
     - 8.36 x 42
     - 1RW, ``clk``
   * - Receive bitmap, 32 frames a word, received bits [31:0], NACK-sent bits [63:32]
     - ``fakeregfile_64x64``
     - 4 (1 a partition)
     - 8.36 x 28
     - 1R1W with bit mask, ``rclk``, ``wclk``

Every macro has its pins on the left edge on M4, so a macro is placed R0 or MY only. The Liberty
views of these macros are typical only (218 ps clock to output, 50 ps setup and hold). Sign-off adds
a 10% derate, which gives about 240 ps clock to output, and every timing figure that rests on these
views is an estimate. Each macro sits behind a wrapper (``llr_bank_ram``, ``llr_index_ram``,
``llr_bitmap_ram``). The bitmap model returns X on any bit that is written at the read address at the
same clock edge, and the RTL replaces those bits from the write.

Bitmap scan loop
----------------

The scanner works in four stages. In cycle *t* the read address *A*, taken straight from a flop, is
captured at ``rclk``. In cycle *t* + 1 the macro word is merged with the write made at the same edge,
whose bits the macro returns as unknown, and with the write register, and is registered. In cycle
*t* + 2 the word is merged again with everything that can have changed it since:

1. The write register of that cycle.
2. The receipt at the write port.
3. The scanner's own run clear and NACK-sent marks that wait for the write port.

The merged word then decides the run of received frames, the new *c*, the clear of the run and the
gaps. The next stage searches the gaps for a range, hiding the range found the cycle before, whose
marks are not yet in the merge. The next read address is *A* + 1, or the word of *c* + 1 after the
newest word, so it depends on the word only through *c*. The window limits (the newest word and the
511 offset) are taken a cycle early, which is safe because *c* cannot pass a word that was ahead of it
one cycle before.

The write port serves receipts first, so a receipt is written in the cycle in which the scanner first
sees it, and the scanner never passes a number whose receipt is still to be written. A receipt one
stage earlier is not in the scanner's merge. It looks missing for one cycle, which can cost a needless
NACK but never moves *c*. A scanner write to another word waits and stays in the merge while it waits.
While a run clear waits, the scanner evaluates no other word, because there is one waiting clear, and
while NACK-sent marks wait, a range found in another word is left for a later pass. A scanner write and
a receipt to the same word are merged into one masked write, in which a clear by the scanner wins, so a
receipt whose number *c* has passed is not written. Expired gap timers clear their NACK-sent bits
through the write port after the scanner. The duplicate lookup has priority on the read port, and the
scanner skips that cycle. Only frames that are not beyond the newest number use the read port, so a
stream of minimum-size frames (a first beat every second cycle) does not halve the scan rate.

The bitmap ``rclk`` is scheduled 80 ps early to give the macro's clock-to-output time to the merge
that ends at the word register. The models check the loop with the decision in the cycle after the
read and with two receipt stages (see Verification). The four stages of the RTL keep the same
bypasses and are covered by the testbench.

NACK to MAC latency
-------------------

The first retransmitted beat must reach ``mac_tx`` within 16 core cycles of the first core cycle in
which the NACK word is visible in the core domain, with the line idle and no contention. The design
reaches it in cycle 13. Cycle 0 is the cycle in which the crossing presents the word to the control
word decoder, which registers it at the end of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Control word leaves the PCS crossing, registered
   * - 1
     - Word decoded, first number formed, index read issued
   * - 2
     - Index word out of the macro, ring address formed and registered
   * - 3
     - Store read sent on ``st_rd_valid``
   * - 4, 5
     - Store link down (two stages)
   * - 6
     - Bank read issued
   * - 7
     - Bank word selected and registered
   * - 8, 9
     - Store link up (two stages)
   * - 10
     - Replay FIFO written, first beat
   * - 11
     - Replay FIFO written, second beat
   * - 12
     - ``mac_tx`` register loaded
   * - 13
     - First replayed beat visible at ``mac_tx``

The remaining three cycles are kept for register stages that layout may add to the store links. On an
idle line no write can slip a read, and the replay starts with two beats buffered. With new frames on
the line the start waits as Replay start describes, and the figure does not apply. From
``st_rd_valid`` at the partition pin (cycle 3) to ``st_rd_data_valid`` at the partition pin is 7
cycles without a slip. The testbench measures the figure as ``nack_to_mac_cycles``.

Before cycle 0 the word crosses from the PCS. The top's PCS stage samples it at a ``pcs_clk{n}``
edge, the partition's PCS register takes it at the next edge and the crossing writes it at the edge
after that, 2.56 ns in all. The write pointer then passes a two-flop synchronizer in ``core_clk``.
Cycle 0 therefore begins 3 or 4 core cycles after the first ``core_clk`` edge that follows the
sampling edge, depending on the phase of the clocks, and the replayed beat reaches ``mac_tx`` 16 or
17 core cycles after that edge. These figures are from the RTL simulation. In silicon a synchronizer
can resolve one cycle later.

Replay FIFO depth
~~~~~~~~~~~~~~~~~

A store read is issued only against a free FIFO slot, so backpressure from the MAC can never
overflow the FIFO. A slot is reserved when its read is sent (cycle 3), the beat is written into the
FIFO in cycle 10 and leaves it for the ``mac_tx`` register in cycle 11 at the earliest. The freed
slot is seen by the scheduler, through its register, in cycle 12. A slot is therefore held for about
9 cycles per beat, and a replay of one beat a cycle needs 9 slots. Three more slots cover the three
stages that layout may add, and one covers a bank-conflict slip:

   9 + 3 + 1 = 13 slots, rounded up to 16 beats.

An 8-beat FIFO would allow only 8 reads in any 9 cycles, so a long replay would run at 8 beats in 9
cycles (89%) and miss the required one beat a cycle.

The head word leaves the FIFO through a 16-to-1 select in each of its 256 bits. Its read pointer is
kept in nine equal registers: one gives the head's sequence number, length and last flag, and each of
the other eight selects one 32-bit slice of the word. With a single register, the select's fanout
needed a chain of seven buffers across the FIFO, which took 0.59 ns of the cycle into ``mac_tx`` at SS
(run P39). An assertion checks that the copies agree.

Replay start
~~~~~~~~~~~~

New frames are written to the store until a replay takes ``mac_tx``, and each write to the bank of a
waiting read slips that read and every read behind it. Those slips are not bounded before the start,
so the start rule must look at what is already in the FIFO and at the writes that can still arrive.

Take a frame whose first beat is pushed in cycle *s*. Its beat *j* is pushed in cycle *s* + *j* or
later, and a beat can be pushed in the cycle after its data are written to the FIFO. The FIFO count in
cycle *s* holds the beats returned up to cycle *s* − 1. The delays on the way are these:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Cycles
   * - New-frame beat taken from the ``mac_tx`` register to its bank write (write link)
     - 2
   * - Bank read issued to data written to the FIFO (bank, select register, return link)
     - 5

A beat taken in cycle *t* can only slip a read issued at the bank in *t* + 2 or later, which the FIFO
shows from *t* + 8 on. The writes not yet seen in cycle *s* are therefore those of new-frame beats in
the ``mac_tx`` register in cycles *s* − 7 to *s*, at most *w* = 8. No other beat is written later,
because the replay holds ``mac_tx`` from *s* on. With *m* beats in the FIFO, each later read is issued
at the bank one cycle after the one before it unless a write slips it, so beat *j* (*j* ≥ *m*) reaches
the FIFO by *s* + *j* − *m* + *w*. It is in time when *w* ≤ *m* − 1.

A read that instead waited for a FIFO credit is issued in the cycle after the beat 16 places ahead of
it leaves the FIFO, and reaches the FIFO 8 cycles later, which leaves 6 cycles for slips before it is
due. When that beat belongs to this frame, the read reaches the bank after the last write that can
still come, unless the MAC holds that write's beat in the ``mac_tx`` register, and the hold delays the
replay's beats by as much. When it belongs to an earlier replay frame that ended *g* cycles before
*s*, the read has *g* more cycles in hand, and at most *g* + 3 writes can reach it: the *g* beats sent
since and the three that the write link and the ``mac_tx`` register can still hold.

The mux therefore starts a replay frame when one of these holds:

- The whole frame is in the FIFO.
- At least 9 beats are in the FIFO, which covers *w* = 8.
- At least 2 beats are in the FIFO and no new-frame beat was in the ``mac_tx`` register in cycles
  *s* − 7 to *s*, so *w* = 0. One beat would do, but two keep the steps of the latency table.

The window of 8 cycles follows the two write link stages and the five-cycle return, so a register
stage added to either link adds a cycle to the window and a beat to the threshold. A simulation
assertion in the mux fails if a started replay frame ever finds the FIFO empty.

Clocks and scheduled skew
-------------------------

The SRAM clock pins are clocked early, so that the macro's clock-to-output time (about 240 ps with
derate) gets more of the cycle. Everything else is balanced: insertion delay at most 600 ps from
``core_clk`` to any flop or macro, flat through the partition, and skew at most 100 ps outside the
scheduled groups. Each scheduled offset must be at most 150 ps and must be achieved within 20 ps. The
offsets are counted against the mean clock arrival at the level's flops. The schedule below is the
first one. It is revised from placed timing reports, and the achieved latencies are entered here from
the clock tree run.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 34 12

   * - Group
     - Clock pins
     - Offset
     - Reason
     - Achieved
   * - Banks
     - ``clk`` of the 16 ``fakeram7_256x256`` (top)
     - −100 ps
     - Bank word to the bank register and the up link in one cycle
     - −127.1 to −100.1 ps (latency 507.3 to 534.3 ps)
   * - Index
     - ``clk`` of the 2 ``fakeram7_256x32`` (partition)
     - −80 ps
     - Index word to ring address and store request in one cycle (cycle 3)
     - −86.3 to −83.8 ps (latency 547.8 to 568.6 ps)
   * - Bitmap read
     - ``rclk`` of ``fakeregfile_64x64`` (partition)
     - −80 ps
     - Scan loop: macro word and merge to the word register in one cycle
     - −77.5 to −77.2 ps (latency 556.9 to 574.9 ps)
   * - Bitmap write
     - ``wclk`` of ``fakeregfile_64x64`` (partition)
     - 0 ps
     - Write data come from the merge at the end of the cycle, so an early clock would only cut
       their setup time
     - −7.3 to −7.0 ps (latency 627.1 to 645.0 ps)
   * - Partition core clock
     - ``core_clk`` of the 4 ``llr_port`` (top)
     - −280.6 ps
     - Hung ahead by the partition's mean insertion, so that its flops fall in line with the top's
     - −270.3 to −234.6 ps (latency 364.2 to 399.8 ps)
   * - Partition PCS clock
     - ``pcs_clk`` of the 4 ``llr_port`` (top)
     - −103.9 ps
     - Hung ahead by the partition's mean insertion, so that its flops fall in line with the top's
     - −96.5 to −2.9 ps (latency 261.1 to 530.2 ps)

An early clock at a macro also eases hold on its inputs, and it takes the offset from their setup.
The macro inputs are therefore driven straight from flops. Every figure in this table rests on the
typical-only SRAM views and is an estimate. The achieved offsets are those of the routed top (run
T37) with its routed partitions (P39), read by the own clock tree check (``make clock-tree``) flat
through both levels at SS on signoff's extraction, each against the mean arrival at its own level's
flops. The partitions' clock pins are planned ahead by P39's mean insertion. The ranges span the four
partitions or the sixteen banks. Eight of the banks, three of the partitions' core clock pins and
the PCS clock pins of ``u_port0`` and ``u_port1`` miss the 20 ps tolerance, which the run records
list. On the partition alone (run P40) the index macros come at −84.6 to −81.9 ps and the bitmap's
read clock at −64.5 ps.

How the trees are built
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder ignores pin latencies and puts macro clock pins on a tree of their own, so the
scheduled pins are taken off their clock net before the tree is built. The flops' tree is built
first. Each scheduled pin then gets a BUFx4 of its own beside the macro, fed from the tree net whose
arrival plus the buffer comes nearest the pin's target (the mean flop arrival plus the offset). A pin
more than 8 ps off its target is then tried on the nearest taps, each with a BUFx3, BUFx4 and BUFx6f,
and keeps the try whose timed arrival comes nearest. Those buffers and their nets are kept out of
timing repair.

At the top, the clock pins lie on the die's edge, so a trunk of BUFx16f, one every 50 um, runs from
each pin toward its flops. The core clock's flops are split into two regions, the band with the strip
above it and the channel beside the partition column. Each region has a root at its center and a tree
of its own, and the region that arrives first gets buffers in front of its root until the two medians
are within 12 ps.

The partitions' clock pins and the banks' clock pins are not hung on those trees. Each partition's
``core_clk`` pin lies on its upper edge and its ``pcs_clk`` pin on its lower edge, up to 660 um from
the clock's port, beyond the reach of any tap, and the lower row of banks found only taps that arrive
170 to 190 ps later than their offset. Each of these pins gets a trunk of its own instead: BUFx16f
every 50 um from the port along its row, then along the channel beside the pin. The core clock port
stands in the middle of the column, so the trunks to the band, the banks' and the band region's, first
run down the switch strip to the gap above the band. Trunks that leave the port along the same row share
their buffers up to where they part, and the channel region's root hangs on the trunk's stop nearest it. The top's flops are delayed to the
longest trunk's arrival plus the partition's own mean insertion, and every trunk that arrives earlier than its target (the mean flop arrival plus the pin's offset)
gets BUFx2 stages in front of its last buffer. A partition's flops then fall in line with the top's.

Some of the top's PCS registers stand far from the rest of their clock's flops, beside the partitions,
and the tree reaches them only through long branches. A PCS flop that arrives more than 40 ps after
its clock's mean is therefore taken off the tree and hung on the nearest stop of its clock's pin trunks
within 80 um, through a BUFx4 of its own, and padded to the mean like a trunk. At the top, every clock
wire longer than 60 um gets a buffer, and a flop more than 12 um from its leaf buffer moves to a nearer
leaf, so that the clock pins stay under the 60 ps slew limit at TT.

Every net of the clock networks, from each clock port through buffers, inverters and clock gates, is
marked as a clock net, and the clock nets above the leaves are routed on M6 and M7 at the top and on
M4 and M5 in the partition. The tree stage times them with M5's wire values, so that routes on M2 and
M3 would arrive later than planned. The top keeps its clock nets off M5, because the store links and
PCS words crowd M5 in the top channel. On signoff's extraction of T40, a trunk stage on M5 there took
47 to 58 ps where the tree stage had planned 37 ps.

With the trees in place, setup is repaired and then hold at both corners, with 10 ps to spare. Hold
repair inserts the kit's hold buffers (``HB1xp67`` to ``HB4xp67``, regular threshold voltage), which no
other repair may use because they drive weakly. ``HB4xp67`` gives about 2.6 times the delay of a
``BUFx2`` for 1.4 times its area, so a hold path takes fewer cells and nets. Port inputs need the most,
because a minimum input delay of 0 counts from the mean clock arrival, and registers beside the pins
are often clocked later than the mean.

Floorplan
---------

Every size, margin and pin figure in this section is a first estimate. It is redone from the first
synthesis, before pin positions are frozen.

Partition
~~~~~~~~~

The partition is sized from its flop count, because the flops dominate its area.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area (um²)
   * - 6,600 scan flops at 0.3645 um²
     - 2,406
   * - 18,000 other cells at about 0.08 um²
     - 1,440
   * - 2 index macros (8.36 x 42) and 1 bitmap macro (8.36 x 28)
     - 936
   * - Total
     - about 4,780

At 54% utilization this needs 4,780 / 0.54 = about 8,900 um², so the partition is 95 x 95 um
(9,025 um², 53%). The partition routes on M1 to M5.

Its pins are placed by data flow. The switch side (``sw_tx`` and ``sw_rx``, 585 pins) is on the left
edge on M4. At every second track of M4 (48 nm pitch) it takes 56 um of the 95 um edge. The MAC side,
the store link and the replay data (``mac_tx``, ``mac_rx`` and ``st_``, 887 pins) are on the right
edge, split between M2 and M4, which takes about 43 um. The PCS words, the configuration bus, clocks,
resets and test pins are on the top and bottom edges on M3 and M5. The three macros stand against the
right half, R0 or MY, with their pin edges facing the logic that uses them.

Top
~~~

The top is an L: a rectangle less its top-right corner, the notch, which holds the SerDes quad's PCS.
The MAC ports lie on the notch's vertical inner edge and the PCS words on its horizontal inner edge,
each in port order (port 0 at the top and at the left). The switch ports take the opposite outer edge,
the left edge, in port order. The partitions stand in a column against the switch edge, port 0 at the
top, with 8 um channels. A top channel of 120 um between the column and the MAC edge carries the MAC
ports across and the store links and PCS words down. The replay store fills the band below the column
and the notch.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Region
     - Size (um)
     - Derivation
   * - Partition
     - 95 x 95
     - From the flop count, above
   * - Upper arm
     - 225 x 416
     - Width: switch strip 10 + partition 95 + top channel 120. Height: 4 partitions of 95 and 3
       channels of 8 give 404, plus 6 um at each end.
   * - Bank pair
     - 81.5 x 84
     - Two banks with their pin edges facing a 12 um channel that holds the bank controller and hold
       buffers: 33.25 + 1.5 + 12 + 1.5 + 33.25, with 1.5 um halos. The left bank is MY, the right R0.
   * - Band
     - 354 x 205
     - Two rows of four bank pairs: 4 x 81.5 = 326 plus 14 um at each side. Height 2 x 84 = 168, plus a
       25 um channel between the rows and 6 um at each edge.
   * - Notch
     - 129 x 416
     - Band width less arm width, arm height. 24% of the bounding box.
   * - Bounding box
     - 354 x 621
     - Arm height 416 plus band height 205

Bank groups are assigned in reverse, port 0's banks nearest the column, so that the link lengths even
out. The longest store link is about 700 um. The two register stages each way cut it into three
segments. The channels between partitions (8 um) stay under 12 um. The notch is a hard blockage on
every layer. The top routes on M1 to M7 and uses M8 and M9 for power only. Its cell count is small for
its area, so the top is limited by routing (about 5,400 pins and 256-bit links), not by placement.

At the top the switch edge carries 4 x 585 pins on M4 and M6, the MAC edge 4 x 608 pins on M4 and M6
(about 160 um of its 416 um), and the PCS edge 4 x 130 pins on M5 and M7 (about 35 um of its 129 um).

Power
-----

The partition grid has M1 and M2 rails and M5 straps, with its power pins on M5. The top grid
is a mesh on M8 and M9, fed from bump positions on M9 at a realistic pitch, with stacked vias to the
partition pins, the SRAM grids and the top rows. The SRAM power figures are 6 mW for a 256x256 bank,
2 mW for a 256x32 index macro and 1.5 mW for the 64x64 bitmap, so a partition's macros draw 5.5 mW and
the top's 96 mW. The cell power is taken from the activity of the testbench's workload run.

The static IR drop limit of 3% a rail is split between the levels, because their drops add: 1% inside
the partition and 2% at the top.

Scan and test
-------------

Scan chains stay inside one clock domain and end on no synchronizer's first stage. Each partition has
8 ``core_clk`` chains and one ``pcs_clk`` chain (``scan_in[7:0]`` and ``scan_in[8]``). With about
6,000 core flops a core chain is about 750 flops long. The top has 4 ``core_clk`` chains and one chain
for each ``pcs_clk{n}``. At the top, ``scan_in[35:0]`` and ``scan_out[35:0]`` are the partitions'
chains (partition *n* uses bits 9\ *n* to 9\ *n* + 8), ``[39:36]`` the top's ``core_clk`` chains and
``[43:40]`` its ``pcs_clk0`` to ``pcs_clk3`` chains. The RTL ties ``scan_out`` to 0, and the chains
are stitched after placement. Clock gates are ICG cells behind ``llr_clock_gate``, with their test
enable on ``scan_en``.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

A Python reference model of one port and of the store comes before the RTL. It encodes and decodes
control words with both CRCs, and models the transmit sequencer (ring, index, admission, replay
timer, link states), the receive tracker with its bitmap and window, the gap scanner with its timers,
the ACK coalescer and the retransmit scheduler. It runs two ports against each other through a
channel that loses and corrupts frames and control words, and checks that every frame is delivered
once with its data, except where a core reset allows a frame to be delivered again. Its tests cover
the CRC definitions, a two-bit error 31 bits apart that the CRC-5 misses and the CRC-32 catches,
random loss, a burst loss of 200 frames, a full ring with the oldest frame lost twice, one-sided and
near-simultaneous core resets, and sequence number wrap. You run them with pytest.

The model works on whole frames and is not cycle accurate. It leaves out the beat-level pipelines,
the ``sw_rx`` FIFO, MAC backpressure, the store latency and the configuration path. The testbench
covers those. The model also generates the control word vectors that the testbench sends.

Model checking
~~~~~~~~~~~~~~

The protocol is model checked in Murphi before its RTL is written, with two models at the smallest
size at which requests collide. The message model has a sender, a receiver, a lossy channel each
way, the timers and an INIT after a one-sided reset. The pipeline model follows the gap scanner cycle
by cycle, with the bitmap, the three bypasses of the scan loop and the duplicate lookup. They check
delivery, data, order and deadlock, and they are run by ``make model`` outside CI. Each counterexample
becomes a testbench case.

Testbench
~~~~~~~~~

The self-checking top-level testbench is written from the interface specification by someone other
than the RTL's author. Each run is selected by a plusarg and ends with ``BENCH PASS`` or
``BENCH FAIL``. A run can name a second test with ``+then=NAME``, which starts when the first ends.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``+test=smoke +then=ack_fast``
     - Reset, INIT exchange, a few frames each way on every port. Then 64-byte frames back to back on
       every port while a far end ACKs the newest frame on every PCS cycle, at several leads, with
       ``sw_tx_tready`` never low and ``mac_tx`` busy in every cycle
   * - ``+test=workload``
     - Sustained traffic on all four ports, looped back through a channel that corrupts frames and
       drops and corrupts control words. Prints both figures and gives the activity for power.
   * - ``+test=config +then=cfg_held``
     - Every register of every port and of the top, every status code, round robin between ports,
       configuration on a port whose partner is silent and at power-up, two configuration frames back
       to back on every port, a port disabled and enabled again while a replay waits (numbering
       restarts at 0 and no replay leaves), and a write that clears ``CFG_ERRORS``. Then commands taken
       behind data frames that the MAC holds, each answered within 64 cycles
   * - ``+test=reset_core +then=ctl_stream``
     - Core reset in mid-traffic, closing beats, an access in the first cycle after the reset. Then a
       core reset while every outbound crossing is full, and ACK streams (``ACK_INTERVAL`` 0) started
       from each of the crossing's 16 pointer positions, each without an idle PCS cycle. In every run
       ``pcsN_ctl_tx`` must be idle from PCS edge 4 after the core reset pin falls
   * - ``+test=reset_pcs``
     - Each PCS reset alone in mid-traffic with the crossing pointers away from zero, an access in the
       first cycle after it, and on every port 40 PCS resets at growing leads after a control word that
       fails its CRC, which ``CTL_CRC_ERRORS`` must count when the word leaves the crossing by core
       edge 2 after the pin falls, and must not count when it can leave at edge 3 at the earliest
   * - ``+test=dr_loss +then=nack_window``
     - The five-loss case (one frame and a later run of 56 lost, twice, so that 15 gap timers run at
       once) and a burst of 200 lost frames. Then a frame NACKed again after its replay window has
       closed, which must replay, two NACK words of four outstanding numbers on consecutive PCS cycles,
       which must replay all eight, and a replay timeout inside a replay window, each expiry of which
       must replay the oldest frame
   * - ``+test=dr_ctl +then=ctl_burst``
     - Every control word type, corrupted words from the vector file, the two-bit error 31 bits apart,
       and ten rounds of four nearby losses at ``ack_interval`` 0, each lost frame NACKed within 400
       cycles of the frame that passes it. Then 32 words on consecutive PCS cycles (NACKs of numbers
       that are not outstanding and ACKs with a wrong CRC-5), every one counted
   * - ``+test=dr_init``
     - One-sided core reset against a far-end model, with INIT and INIT_ACK each dropped once
   * - ``+test=dr_ring``
     - Ring full with the oldest frame lost twice, MAC backpressure inside long frames
   * - ``+test=dr_dup``
     - Back-to-back copies of one frame, duplicates of a frame still arriving, scan rate with
       minimum-size frames, and two gaps held beyond the 511-frame offset reach, both NACKed within
       300 cycles once they come within reach
   * - ``+test=dr_replay +then=replay_gap``
     - Long replays at one beat a cycle, the replay start rule with a bank-conflict slip, and replays
       of frames whose last beat holds each byte count from 1 to 31. Then 150 replays of a 12-beat
       frame that meet a stream of two-beat frames, with no gap inside any frame
   * - ``+test=dr_cut +then=nack_queue``
     - Closing beats after a core reset in mid-frame, a ``sw_rx`` overflow cut. Then every port starts
       again at number 0 with twelve frames outstanding, and a NACK word of four numbers and its repeat
       arrive on consecutive PCS cycles, followed by a word of one more number (offset 4 to 11) on the
       next PCS cycle or one later. All five numbers must replay once each within 600 cycles. Then
       NACK words whose second range names numbers of the first again, and words of four overlapping ranges
       of four sent four times with the ranges in turned orders, each number replayed once. Last, two
       ranges of one word that share numbers only with each other, for every pair of range places,
       every shift from -3 to 3 and both alignments, each followed by its turned repeats

The workload run prints two figures, which are the goals of sign-off:

- ``FIGURE port_beats_pct``: the lowest over the four ports and both directions of MAC-side beats a
  core cycle, in percent, over the measuring window, retransmissions included. Goal at least 100.
- ``FIGURE nack_to_mac_cycles``: the longest NACK to MAC latency without contention, as defined above.
  Goal at most 16.

The figures measured so far, and which runs have been made, are in the run table.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Where it is measured
   * - Setup at SS, hold at SS and FF, every mode
     - Sign-off timing
   * - Insertion delay at most 600 ps, skew at most 100 ps outside scheduled groups
     - Own script, flat across the levels
   * - Scheduled offsets at most 150 ps, achieved within 20 ps
     - Own script, table above
   * - Hold buffers under 8% of cell area in each partition, 10% at the top
     - Own script
   * - SLVT at most 28% of cells
     - Own script
   * - Static IR drop at most 3% a rail (1% partition, 2% top)
     - Sign-off IR
   * - Throughput and NACK latency
     - Sign-off goals from the testbench figures
   * - 54% partition utilization, channels under 12 um, pin sides, macro orientation, scan chains,
       routing layers
     - Floorplan check in CI
