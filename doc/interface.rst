Huemul-LLR interface specification
==================================

``llr_top`` serves four ports. For each port it takes frames from the switch, numbers them and sends
them to the MAC, and it delivers the frames that the MAC receives to the switch. It exchanges 64-bit
control words with the far end through the port's PCS. This document gives what is seen at the ports
and registers of ``llr_top`` and of its partition ``llr_port``, so that a self-checking testbench can
be written from it alone. The design behind it is described in the Huemul-LLR specification.

In the tables, *N* is the port number (0 to 3), directions are seen from the block, and every signal
is in the ``core_clk`` domain unless the table says otherwise.

Ports of llr_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``pcs_clk0`` to ``pcs_clk3``
     - in
     - 1 each
     - PCS clock of port *N*, 781.25 MHz, asynchronous to every other clock
   * - ``pcs_rst_n0`` to ``pcs_rst_n3``
     - in
     - 1 each
     - PCS reset of port *N*, active low, asynchronous at the pin
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Scan shift enable, test mode (reset synchronizers pass the pins through)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 44
     - Scan chains: [35:0] the partitions (port *N* uses 9\ *N* to 9\ *N* + 8), [39:36] the top's
       ``core_clk`` chains, [43:40] the top's ``pcs_clk0`` to ``pcs_clk3`` chains
   * - ``swN_tx_tvalid``, ``swN_tx_tready``
     - in, out
     - 1 each
     - Frames from the switch, AXI4-Stream handshake
   * - ``swN_tx_tdata``
     - in
     - 256
     - Frame data, byte 0 in bits [7:0]
   * - ``swN_tx_tkeep``
     - in
     - 32
     - Byte enables, contiguous from bit 0, all ones on every beat but the last
   * - ``swN_tx_tlast``
     - in
     - 1
     - Last beat of a frame
   * - ``swN_tx_tuser``
     - in
     - 1
     - 1 on the first beat marks a configuration frame
   * - ``swN_rx_tvalid``, ``swN_rx_tready``
     - out, in
     - 1 each
     - Frames to the switch
   * - ``swN_rx_tdata``, ``swN_rx_tkeep``, ``swN_rx_tlast``
     - out
     - 256, 32, 1
     - As on ``sw_tx``
   * - ``swN_rx_tuser``
     - out
     - 2
     - [0] frame error, on the last beat. [1] configuration response.
   * - ``macN_tx_tvalid``, ``macN_tx_tready``
     - out, in
     - 1 each
     - Frames to the MAC
   * - ``macN_tx_tdata``, ``macN_tx_tkeep``, ``macN_tx_tlast``
     - out
     - 256, 32, 1
     - As on ``sw_tx``
   * - ``macN_tx_tuser``
     - out
     - 14
     - [11:0] sequence number, on every beat. [12] retransmitted, on every beat of a replay. [13]
       abort, on a closing beat only.
   * - ``macN_rx_tvalid``
     - in
     - 1
     - Frames from the MAC. There is no ``tready``: every beat is taken.
   * - ``macN_rx_tdata``, ``macN_rx_tkeep``, ``macN_rx_tlast``
     - in
     - 256, 32, 1
     - As on ``sw_tx``
   * - ``macN_rx_tuser``
     - in
     - 13
     - [11:0] sequence number, valid on every beat. [12] FCS error, meaningful on the last beat.
   * - ``pcsN_ctl_tx_valid``, ``pcsN_ctl_tx_data``
     - out
     - 1, 64
     - Control word to the PCS, ``pcs_clkN`` domain, at most one a cycle, no handshake
   * - ``pcsN_ctl_rx_valid``, ``pcsN_ctl_rx_data``
     - in
     - 1, 64
     - Control word from the PCS, ``pcs_clkN`` domain, at most one a cycle, every word is taken

Ports of llr_port
-----------------

The partition has the same six groups without the port number (``sw_tx_``, ``sw_rx_``, ``mac_tx_``,
``mac_rx_``, ``pcs_ctl_tx_``, ``pcs_ctl_rx_``) and the following ports. ``pcs_ctl_tx`` and
``pcs_ctl_rx`` are in the ``pcs_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``, ``pcs_clk``, ``pcs_rst_n``
     - in
     - 1 each
     - As at the top. The partition synchronizes both reset pins itself.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - [7:0] ``core_clk`` chains, [8] the ``pcs_clk`` chain. ``scan_out`` is 0 in the RTL.
   * - ``st_wr_en``
     - out
     - 1
     - Registered with ``mac_tx``: the current ``mac_tx`` beat is a new-frame beat to be stored
       (``mac_tx_tvalid`` and neither retransmitted nor abort). The top writes it when ``st_wr_en``
       and ``mac_tx_tready`` are both 1, taking the data from ``mac_tx_tdata``.
   * - ``st_wr_addr``
     - out
     - 10
     - Ring address of the current ``mac_tx`` beat
   * - ``st_rd_valid``, ``st_rd_addr``
     - out
     - 1, 10
     - Store read request, at most one a cycle, ring beat address
   * - ``st_rd_data_valid``, ``st_rd_data``
     - in
     - 1, 256
     - Read data, in request order, 7 cycles after the request without a bank slip
   * - ``cfg_req_valid``, ``cfg_req_data``
     - out
     - 1, 64
     - Configuration command taken from ``sw_tx``, held until ``cfg_req_ready``
   * - ``cfg_req_ready``
     - in
     - 1
     - The top's configuration stage takes the command in this cycle (high whenever its one-entry
       buffer is empty)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - Register access, a one-cycle strobe
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, registered, valid exactly 2 cycles after ``cfg_valid``, 0 in reset
   * - ``cfg_rsp_valid``, ``cfg_rsp_data``
     - in
     - 1, 72
     - Response to this port's last command, a one-cycle pulse. ``cfg_rsp_data`` becomes
       ``tdata[71:0]`` of the response beat, with the status in bits [71:64]. The partition holds it
       until the beat leaves on ``sw_rx``.

Reset timing
------------

Each reset pin passes through two flops of its domain's clock, so the reset inside the domain follows
the pin by two rising edges when it is asserted and when it is released. Count the rising edges of
the domain's clock after a change of the pin, the first edge after the change being edge 1.

- After the pin falls, edges 1 and 2 still work normally. From edge 3 the domain is in reset.
- After the pin rises, edge 2 is the last edge in reset and edge 3 the first normal one.
- A transfer that would complete at an edge in reset is not accepted. ``sw_tx_tready`` is 0 and
  ``mac_rx`` beats and ``pcs_ctl_rx`` words are ignored.
- Outputs are idle (``tvalid`` and ``valid`` at 0) from edge 3 after the pin falls until the domain
  leaves reset.
- The first cycle after a reset is the cycle that ends at edge 3 after release for ``mac_rx`` and
  ``pcs_ctl_rx``: a beat or word offered in it is taken. For ``sw_tx`` it is the cycle that ends at
  edge 4, in which ``sw_tx_tready`` is 1 and the beat offered is taken normally. Closing beats (see
  Resets) are offered from that cycle on.

Hold each reset pin low for at least 16 cycles of the slower of ``core_clk`` and the port's
``pcs_clk``, so that both sides of every PCS crossing see the reset. A PCS crossing also follows the
other domain's reset through a synchronizer. A word offered on ``pcs_ctl_rx`` in the first cycle after
a PCS reset is taken and reaches the core once the core side of the crossing has left reset.

Frames from the switch
----------------------

The switch sends data frames of 64 to 9,216 bytes (2 to 288 beats) with their beats back to back.
``tkeep`` is all ones on every beat but the last, and contiguous from bit 0 on the last. Bytes that
``tkeep`` does not mark are not specified on any output. The first beat's ``tuser[0]`` classifies
the frame, and ``tuser[0]`` on later beats is ignored. After a core reset the partition takes the
next beat as the first beat of a frame, so the switch must start a new frame after it.

``sw_tx_tready`` is 0 in reset. Outside reset it is 0 only in these cases:

- At the first beat of a data frame in the UP state, while the ring has less than 290 free beats (a
  288-beat frame and the two beats that the skid buffer can still hold) or 512 frames are
  outstanding or in progress. The space that an ACK word frees counts as free no later than 7 core
  cycles after the word leaves the PCS crossing, and ``sw_tx_tready`` rises in the cycle after that.
- At the first beat of a configuration frame, while a command is outstanding, that is from the
  first beat of the previous configuration frame until its response has been sent on ``sw_rx``.
- At the first beat of any frame, in the first cycle in which it is offered, while either of the
  two rules above holds. ``sw_tx_tready`` is registered, so it is raised a cycle after the offered
  beat has shown its ``tuser[0]``. The switch must hold the beat as AXI4-Stream requires.
- Inside a data frame or at the first beat of any frame, while ``mac_tx`` is held by the MAC or
  busy with a replay frame, once the two entries of the skid buffer are full. A configuration
  frame waits in this case only in the first cycle in which its first beat is offered.

Once a first beat has been taken, the later beats of a data frame wait only in the last case, so
inside a data frame ``sw_tx_tready`` follows ``mac_tx_tready``. The later beats of a configuration
frame never wait.

In every link state but UP, data frames are accepted at one beat a cycle and dropped, and each is
counted in ``TX_DROPPED`` at its last beat. Configuration frames pass in every link state.

Frames to the MAC
-----------------

A data frame accepted in UP goes to ``mac_tx`` unchanged, with its sequence number in
``tuser[11:0]`` on every beat, and is stored. A replay frame carries the same data, ``tkeep`` and
sequence number as the original with ``tuser[12]`` at 1 on every beat, and is not stored again.
``mac_tx_tvalid`` stays 1 from the first to the last beat of every frame, so the MAC never sees a gap
inside a frame. The MAC may hold ``mac_tx_tready`` at 0 at any beat. A new frame starts only at a
frame boundary, and at a boundary a replay frame that is ready to start (see Replay) goes first. A
frame counts in ``TX_FRAMES`` or ``TX_REPLAYED`` when its last beat is taken.

Sequence numbers are 12 bits. The first data frame after a core reset, or after ``enable`` is set, is
number 0, and every new data frame takes the next number modulo 4096.

Frames from the MAC
-------------------

``mac_rx`` has no ``tready``. ``mac_rx_tvalid`` may be 0 between the beats of a frame, and frames
never interleave. The sequence number is valid on every beat and the FCS error bit on the last. Let
*c* be the port's cumulative ACK and *newest* the newest number received. At its first beat a frame
with number *s* is handled as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - Window not set (after a core reset or while ``enable`` is 0, until INIT or INIT_ACK), or the
       bitmap clear after an INIT or a matching INIT_ACK (64 cycles) is still running
     - Dropped, counted in ``RX_DUPLICATES``
   * - (*s* − *c*) mod 4096 not in 1 to 2,048
     - Dropped, counted in ``RX_DUPLICATES``
   * - *s* received before with a good FCS (a copy still arriving included)
     - Dropped, counted in ``RX_DUPLICATES``
   * - Otherwise, good FCS
     - Delivered to ``sw_rx``, recorded, *newest* advanced if *s* is beyond it, counted in
       ``RX_FRAMES`` at the last beat
   * - Otherwise, FCS error at the last beat
     - Delivered with ``sw_rx_tuser[0]`` at 1 on the last beat, not recorded, counted in
       ``RX_ERRORS``

The conditions are evaluated in the third cycle after the one in which the first beat is offered,
against *c*, *newest* and the bitmap of that cycle. A copy of a frame whose number the gap scanner
passes in the meantime is therefore dropped. The frame is recorded, and *newest* advanced, only at its
last beat.

Frames to the switch
--------------------

Delivered frames leave on ``sw_rx`` in the order in which they arrived, which need not be their
sequence order. ``sw_rx_tvalid`` may be 0 inside a frame. An 8-beat FIFO absorbs backpressure on
``sw_rx_tready``. When a beat arrives and the FIFO is full, the frame is cut: its last stored beat is
marked with ``tlast`` and ``tuser[0]``, its remaining beats are dropped, it is not recorded, and it is
counted in ``RX_ERRORS``. A frame whose first beat already finds the FIFO full is dropped whole and
also counted in ``RX_ERRORS``. A frame that the table in Frames from the MAC drops never enters the
FIFO and counts only in ``RX_DUPLICATES``. A cut frame is NACKed later like a lost one.

A configuration response is one beat between frames, never inside one. At a frame boundary a waiting
response goes before the next frame.

Control words
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:61]
     - Type: 0 none (never sent), 1 ACK, 2 to 5 NACK with 1 to 4 ranges, 6 INIT, 7 INIT_ACK
   * - [60:49]
     - ACK: cumulative ACK. NACK: reference point of the ranges, which never frees a frame. INIT: the
       sender's first sequence number. INIT_ACK: the INIT's number, echoed.
   * - [48:5]
     - NACK: range *i* (0 to 3) in bits [48 − 11\ *i* : 38 − 11\ *i*], each {offset [8:0],
       length − 1 [1:0]}. The range covers numbers ref + 1 + offset to ref + 1 + offset + length − 1.
       Only the first type − 1 ranges are decoded. The sender writes 0 in the others.
   * - [48:37]
     - INIT_ACK: the responder's oldest unacknowledged sequence number. ACK and INIT: 0.
   * - [36:5]
     - ACK, INIT and INIT_ACK: CRC-32
   * - [4:0]
     - CRC-5

CRC-32 uses the polynomial 0x04C11DB7 with the register preset to all ones. Bits 63 down to 37 are
fed in, most significant first, and there is no final inversion. The result fills bits [36:5], bit 31
of the CRC in bit 36.

CRC-5 uses the polynomial x\ :sup:`5` + x\ :sup:`2` + 1 with the register preset to 5'b11111. Bits 63
down to 5 are fed in, most significant first (the CRC-32 included), and there is no final inversion.
The result fills bits [4:0].

Both are shift registers that feed back the XOR of the register's top bit and the message bit. For
example, the ACK word of cumulative ACK 0 is 64'h2000_000E_1163_3B9B.

A received word fails if its CRC-5 is wrong, if it is an ACK, INIT or INIT_ACK and its CRC-32 is
wrong, or if its type is 0. A failed word is dropped and counted in ``CTL_CRC_ERRORS``. The check runs
whenever the core is out of reset, whether or not the port is enabled. The CRC-5 misses two bit
errors 31 bits apart, which the CRC-32 catches in the words that free frames or set windows.

Link behaviour
--------------

Link states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - State
     - Code
     - Behaviour
   * - DISABLED
     - 0
     - ``enable`` is 0. Data frames from the switch are dropped, no control word is sent, received
       control words are checked and then ignored, received data frames are dropped.
   * - HOLDOFF
     - 1
     - Entered at the end of a core reset (with ``enable`` at its reset value 1) or when ``enable`` is
       set. Lasts ``INIT_HOLDOFF`` cycles. Data frames from the switch are dropped. A received INIT is
       ignored.
   * - INIT_WAIT
     - 2
     - INIT is sent on entry and again every ``REPLAY_TIMEOUT`` cycles, but at most every second
       cycle, with the first sequence number (0). Left on a matching INIT_ACK. Data frames from the
       switch are dropped.
   * - UP
     - 3
     - Data frames are numbered, sent and stored. Replays and the replay timer run.
   * - DOWN
     - 4
     - Entered from UP after ``DOWN_LIMIT`` replay timeouts in a row without the cumulative ACK
       advancing. Nothing is sent on ``mac_tx``. ACK words still free frames, NACK words are ignored.
       Data frames from the switch are dropped. Left only by clearing and setting ``enable``.

Clearing ``enable`` discards every outstanding frame, empties the replay queue, stops the timers and
unsets the receive window. A frame already started on ``mac_tx`` is finished first. A data frame
started on ``sw_tx`` but not yet on ``mac_tx`` is taken to its last beat, dropped and counted in
``TX_DROPPED``. Setting ``enable`` enters HOLDOFF, and the next data frame is number 0.

Receiving control words
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Effect
   * - INIT (first *f*)
     - In INIT_WAIT, UP and DOWN: the receive side clears all 64 bitmap words and every gap timer,
       sets *c* = *f* − 1 and *newest* = *c*, drops data frames during the clear (64 cycles), and then
       sends INIT_ACK {echo *f*, own oldest unacknowledged number}. The oldest unacknowledged number is
       the oldest frame numbered and not yet freed (a frame still being sent included), or the next
       number if there is none. Ignored in DISABLED and HOLDOFF, because frames that the port sent
       before its reset may still be on the link. The partner resends it.
   * - INIT_ACK (echo *e*, oldest *o*)
     - In INIT_WAIT with *e* equal to the pending INIT's number: the link goes UP. If no INIT has set
       the receive window since the last core reset or ``enable``, the receive side also sets *c* =
       *o* − 1 and *newest* = *c* and clears the bitmap, dropping data frames during the clear as
       after an INIT. Otherwise the window set by the INIT is kept,
       because it already counts from the partner's first number. Any other INIT_ACK is ignored.
   * - ACK (*a*)
     - In UP and DOWN: if *a* lies from the oldest outstanding number − 1 to the newest outstanding
       number, every frame up to *a* is freed, and the replay timer and the count of timeouts in a row
       restart when *a* moves. Otherwise, and in other states, the word is ignored.
   * - NACK (ref, ranges)
     - In UP: each number in the ranges that is outstanding when the word is decoded is queued for
       replay, in the order of the word, unless it is already queued (from its request until the last
       store read of its replay is issued), its replay window is open (below) or the queue (8 numbers)
       is full, in which case it is dropped without a count. A queued number whose frame is freed
       before its replay starts is dropped without a count. Each number that is not outstanding is
       counted in ``NACK_STALE`` and dropped. Ignored in other states. A NACK never frees a frame.

A frame is outstanding from the cycle after its last beat is taken on ``mac_tx`` until an ACK frees
it.

The port takes a control word every core cycle, whatever its type and ranges, so every word offered
on ``pcs_ctl_rx`` is checked and acted on, and none is lost in the PCS crossing.

The replay window of a frame opens in the cycle in which the first store read of its replay is on
``st_rd_valid`` and lasts 2 × ``ACK_INTERVAL`` + 64 cycles, taken from the port's own
``ACK_INTERVAL`` register (0 acts as 1). It is there for the partner's repeat NACK word, which follows
the first word by at most 2 × ``ACK_INTERVAL`` cycles when both ends use the same setting. The 64
cycles cover the repeat's wait in both PCS crossings and in the decoder. The port
keeps the windows of its last eight replays, so when more than eight replays start within one
window, the oldest window closes early and a repeat can replay that frame again. A replay queued by
the replay timer is not held back by a window.

Sending control words
~~~~~~~~~~~~~~~~~~~~~

The receive side sends control words only while its window is set and the port is enabled, apart
from INIT and INIT_ACK.

- Every ``ACK_INTERVAL`` cycles an ACK word with the current *c* is sent, even if *c* has not moved.
- The first time that *c* moves after a NACK word has been sent, an ACK word is also made at once,
  because the move means that a gap has filled.
- A NACK word is sent as soon as a range is waiting, with every range waiting at that time (up to
  four). Its reference is the current *c*. Each range sent counts in ``NACK_RANGES_SENT``.
- Every range is sent a second time, once, in a repeat NACK word that leaves at the second
  ``ACK_INTERVAL`` tick after its first word (so between ``ACK_INTERVAL`` and 2 × ``ACK_INTERVAL``
  cycles later, plus any wait for the crossing). The repeat is referenced to the *c* of that moment,
  and numbers that *c* has passed are left out. A repeat word holds up to four ranges, and ranges of a
  later first word that do not fit in the waiting repeat are not repeated. The repeat is there
  because one lost NACK word would otherwise cost a whole ``GAP_TIMEOUT``, during which the replay
  ring fills and new frames wait. The transmit side ignores a number that is queued or whose replay
  window is open (see Receiving control words), so a repeat costs no replay when the first word
  arrived, both ends use the same ``ACK_INTERVAL`` and at most eight replays started in between.
  Repeated ranges count in ``NACK_RANGES_SENT`` too. Ranges first sent between the same two ticks
  share one repeat word. A repeat word goes ahead of a first NACK word, and one that has not left by
  the next tick is replaced by the next repeat. With ``ACK_INTERVAL`` below 2 the repeat leaves one
  cycle after its tick.
- The gap scanner NACKs a missing frame between *c* + 1 and *newest* once, as part of a range of up to
  four frames, with an offset of at most 511 from *c* + 1, and only while one of the ``GAP_TIMERS``
  timers is free. It NACKs the frame again ``GAP_TIMEOUT`` cycles later if the frame is still
  missing. Apart from the repeat word above, no number is NACKed twice within ``GAP_TIMEOUT``.
  While a single gap is open and no frame needs a duplicate lookup, the first NACK word that names
  the gap leaves within 100 core cycles of the cycle in which *newest* passes it, provided a gap
  timer is free and the PCS crossing is not full. A pass of the scanner over the bitmap takes at
  most 64 cycles, and its pipeline and the coalescer a few more. With several gaps in one bitmap
  word, the scanner takes one new range a word a pass, so later gaps can take several passes.
- Words leave by priority INIT_ACK, INIT, NACK, ACK, at most one a core cycle, and wait while the PCS
  crossing is full. A newer ACK word replaces one that is still waiting. Every range holds a gap
  timer and goes out at most twice, in its first word and in its repeat, so NACK words can hold back
  an ACK word by at most 2 × ``GAP_TIMERS`` words.

A control word crosses into the core domain in a fixed number of core cycles, apart from the phase
of the two clocks. Take the ``pcs_clkN`` edge at which the top's PCS stage samples the word at the
``pcsN_ctl_rx`` pins, and the first ``core_clk`` edge after it. The first core cycle in which the word
is visible in the core domain (it leaves the PCS crossing) begins 3 or 4 core cycles after that
``core_clk`` edge, so a testbench can take 4 as the bound. The figure is that of the RTL. In silicon
a synchronizer can resolve one cycle later.

Replay
~~~~~~

The replay timer runs in UP while frames are outstanding. When it reaches ``REPLAY_TIMEOUT`` it
counts in ``REPLAY_TIMEOUTS``, queues the oldest outstanding frame for replay and starts again. A
queued number whose frame is freed before the first store read of its replay is not replayed.

A replay frame starts at a frame boundary on ``mac_tx`` once enough of it is buffered that no bank
slip from a store write still on its way can make one of its beats late. The frame is ready when any
of these holds:

- The whole frame is buffered.
- Nine of its beats are buffered.
- Two of its beats are buffered, and no new-frame beat has been on ``mac_tx`` in the eight cycles
  before the cycle in which the replay's first beat is shown.

Until then new frames can start ahead of it. On an idle line the third case applies, and the first
replayed beat reaches ``mac_tx`` within the 16 cycles of the latency limit.

Delivery
~~~~~~~~

With the link UP on both sides, every data frame accepted from ``swN_tx`` is delivered to the
partner's ``sw_rx`` exactly once with its data, in any order, however the channel loses or corrupts
frames and control words, provided that it delivers some of them. The channel must keep the order of
the frames, and of the control words, in each direction, and must not repeat them. The exceptions
are:

- A frame dropped by a state other than UP is never sent.
- A frame outstanding or in progress at a core reset of its sender, or when the sender's ``enable``
  is cleared, may be lost.
- A frame that the partner delivered before its own core reset or before its ``enable`` was cleared,
  and that was not yet acknowledged, is delivered again once the link is back UP.

Configuration
-------------

Command
~~~~~~~

A configuration frame is any frame on ``sw_tx`` whose first beat has ``tuser[0]`` at 1. Only its
first beat is used and its other beats are dropped. The command is in ``tdata[63:0]`` of that beat.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:56]
     - Opcode: 0x01 read, 0x02 write
   * - [55:48]
     - Target: 0 to 3 a port's registers, 0xFF the top's registers
   * - [47:40]
     - Tag, echoed in the response
   * - [39:32]
     - Register byte address, a multiple of 4
   * - [31:0]
     - Write data

A port has at most one command outstanding. Its next configuration frame waits at its first beat
until the previous response has been sent on ``sw_rx``. Any port can address any target. The top
decoder serves the ports round robin, one command at a time.

Response
~~~~~~~~

The response is one beat on the requesting port's ``sw_rx`` with ``tlast`` at 1, ``tuser`` = 2'b10 and
``tkeep`` = 32'h0000_01FF (nine bytes). Every bit not listed is 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:56]
     - Opcode with bit 7 set (0x81, 0x82, or the bad opcode with bit 7 set)
   * - [55:48]
     - Target, echoed
   * - [47:40]
     - Tag, echoed
   * - [39:32]
     - Address, echoed
   * - [31:0]
     - Read: the register value, or 0 when the status is not 0. Write: the write data, echoed.
   * - [71:64]
     - Status: 0 ok, 1 bad target, 2 bad opcode, 3 bad address

The checks are made in the order target, opcode, address, and the first that fails gives the status.
A command with a status other than 0 accesses nothing and counts in the top's ``CFG_ERRORS``. A read
returns the value that the register held in the cycle of the access. The response reaches ``sw_rx``
within 64 core cycles of the command's first beat being taken, plus any time that ``sw_rx`` spends
finishing a frame or held by ``sw_rx_tready``.

Port registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - RW
     - 0x1
     - [0] enable
   * - 0x04
     - ``GAP_TIMEOUT``
     - RW
     - 1024
     - [15:0] cycles before a missing frame is NACKed again
   * - 0x08
     - ``REPLAY_TIMEOUT``
     - RW
     - 4096
     - [15:0] cycles of the replay timer and of the INIT repeat
   * - 0x0C
     - ``ACK_INTERVAL``
     - RW
     - 32
     - [7:0] cycles between ACK words
   * - 0x10
     - ``DOWN_LIMIT``
     - RW
     - 8
     - [7:0] replay timeouts in a row that take the link DOWN
   * - 0x14
     - ``INIT_HOLDOFF``
     - RW
     - 1024
     - [15:0] cycles from reset or enable to the first INIT
   * - 0x18
     - ``STATUS``
     - RO
     - 0x1
     - [2:0] link state code, [4] receive window set (0 while a bitmap clear runs), [27:16]
       cumulative ACK *c* (0 while the window is not set)
   * - 0x20
     - ``TX_FRAMES``
     - RO
     - 0
     - New data frames sent on ``mac_tx``
   * - 0x24
     - ``TX_DROPPED``
     - RO
     - 0
     - Data frames accepted from ``sw_tx`` and dropped (DISABLED, HOLDOFF, INIT_WAIT, DOWN)
   * - 0x28
     - ``TX_REPLAYED``
     - RO
     - 0
     - Replay frames sent on ``mac_tx``
   * - 0x2C
     - ``RX_FRAMES``
     - RO
     - 0
     - Frames delivered to ``sw_rx`` with a good FCS
   * - 0x30
     - ``RX_DUPLICATES``
     - RO
     - 0
     - Frames dropped as duplicates, outside the window, or while the window is not set
   * - 0x34
     - ``RX_ERRORS``
     - RO
     - 0
     - Frames delivered with ``tuser[0]`` (FCS error or cut), and frames dropped whole because the
       ``sw_rx`` FIFO was full
   * - 0x38
     - ``CTL_CRC_ERRORS``
     - RO
     - 0
     - Control words dropped by the CRC-5, the CRC-32 or type 0
   * - 0x3C
     - ``NACK_STALE``
     - RO
     - 0
     - NACKed sequence numbers that were not outstanding, dropped
   * - 0x40
     - ``NACK_RANGES_SENT``
     - RO
     - 0
     - Ranges sent in NACK words
   * - 0x44
     - ``REPLAY_TIMEOUTS``
     - RO
     - 0
     - Replay timer expiries

Counters are 32 bits wide and saturate at all ones. A write to a counter clears it, whatever the
data, and an event in the same cycle as the write is not counted. The stale numbers of one NACK word
count in ``NACK_STALE`` together, in one cycle. A write to ``STATUS`` is ignored.
A timer or interval setting of 0 acts as 1. Bits outside a register's fields read as 0. A changed
timer setting applies from the next start of the timer. Every other address, and an address that is
not a multiple of 4, gives status 3.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 14 50

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x4C4C5231
     - Block identifier. A write is ignored.
   * - 0x04
     - ``SCRATCH``
     - RW
     - 0
     - Free for software
   * - 0x08
     - ``CFG_ERRORS``
     - RO
     - 0
     - Commands answered with a status other than 0, from every port. Counter as above.

Settings
~~~~~~~~

The protocol is correct only when the timers are set against the round trip of the link:

- ``INIT_HOLDOFF`` must exceed the time for frames and control words already sent to leave both MACs
  and the link, with a 288-beat frame, plus the time for the partner to answer an INIT sent before
  the reset (its 64-cycle clear included). Otherwise a frame of the old numbering can be taken as new.
- ``REPLAY_TIMEOUT`` must exceed the round trip of an INIT and its INIT_ACK, and should exceed the
  time from sending a 288-beat frame to receiving its ACK.
- ``DOWN_LIMIT`` times ``REPLAY_TIMEOUT`` must exceed the partner's ``INIT_HOLDOFF`` plus an INIT
  exchange, so that a one-sided reset does not take the partner DOWN.
- A ``GAP_TIMEOUT`` shorter than the NACK to replay round trip costs needless replays, not
  correctness.
- ``GAP_TIMEOUT`` must exceed the partner's replay window (2 × the partner's ``ACK_INTERVAL`` + 64
  cycles) plus the time that a NACKed frame waits in the partner's replay queue. Otherwise the NACK
  that follows a lost replay is ignored and the frame waits one more ``GAP_TIMEOUT``.
- Both ends of a link should use the same ``ACK_INTERVAL``. A partner with a longer interval sends
  repeats that can arrive after the window has closed, and each of them costs a second replay.

The two rules on INIT are needed because every INIT carries number 0, so the echo in an INIT_ACK
cannot tell the answer to an earlier INIT from the answer to the current one.

Store link
----------

A partition issues at most one store read a cycle, and at most 16 reads are outstanding, one for
each reserved slot of its replay FIFO. The top serves every read and returns the data in request
order. Without a bank slip ``st_rd_data_valid`` follows ``st_rd_valid`` by 7 cycles. Each slip adds a
cycle to that read and to the reads queued behind it. The top writes a beat when ``st_wr_en`` and
``mac_tx_tready`` are 1, at ``st_wr_addr``, with ``mac_tx_tdata``. Ring address *a* selects bank
*a* [1:0] and row *a* [9:2].

Writes and reads both reach the banks 2 cycles after they leave the partition. A beat taken in cycle
*t* can therefore slip only a read whose data would otherwise return in cycle *t* + 7 or later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests
     - Outcome
   * - Bitmap read port
     - Duplicate lookup and scanner read
     - The lookup wins. The scanner skips the cycle and reads the same word later.
   * - Bitmap write port
     - Receipt, scanner write (clear of a received run, NACK-sent marks), gap timer clear
     - Receipt first, then the scanner, then timer clears. A scanner write that waits is merged into
       every read of its word until it is written. A receipt and a scanner write to the same word in
       one cycle are merged into one masked write, in which a clear by the scanner wins. A receipt
       whose number *c* has already passed is therefore not written.
   * - Bitmap read and write of one word in one cycle
     - Any read, any write
     - The read returns the written bits from the write (bypass). The macro's unknown bits are never
       used.
   * - Bitmap during the clear after an INIT or a matching INIT_ACK
     - Clear, receipts, scanner
     - The clear owns the write port for 64 cycles. Data frames are dropped and the scanner stops
       until it ends.
   * - Index SRAM (even or odd numbers)
     - Entry write at a last beat, scheduler read
     - The write wins and the read waits one cycle. Accesses to the two SRAMs proceed together.
   * - Replay bank
     - Store write and replay read to one bank in one cycle
     - The write wins. The read slips one cycle, and later reads wait behind it, in order.
   * - Ring space
     - New frame and a replay still reading a freed frame
     - The space is kept until the replay's reads are issued.
   * - ``mac_tx`` at a frame boundary
     - New frame and replay frame
     - The replay goes first once it is ready to start (section Replay).
   * - ``mac_tx`` after a core reset
     - Closing beat and frames
     - The closing beat goes first.
   * - ``sw_rx`` at a frame boundary
     - Received frame and configuration response
     - The response goes first. It never enters inside a frame.
   * - ``sw_rx`` after a core reset
     - Closing beat, frames and responses
     - The closing beat goes first.
   * - Control word output
     - INIT_ACK, INIT, NACK, ACK
     - In that priority, one word a cycle.
   * - Replay queue
     - NACK numbers and replay timer expiry
     - A number counts as queued from its request until the last store read of its replay is issued,
       and is not queued again meanwhile. A full queue drops the number.
   * - Configuration decoder
     - Commands from two or more ports
     - Round robin, one command at a time. Responses of different ports are independent, and their
       order is free.
   * - A register
     - Write and counter event in one cycle
     - The write wins and the event is not counted.
   * - A register
     - Read and counter event in one cycle
     - The read returns the value before the event.
   * - ``sw_tx`` configuration frame
     - A second command while one is outstanding
     - It waits at its first beat until the first response has left on ``sw_rx``.
   * - Receive window
     - INIT from the partner while the port's own INIT is pending
     - Both are served. The INIT sets the window, and the later matching INIT_ACK then leaves it as it
       is.
   * - Delivery order on ``sw_rx``
     - Frames with different sequence numbers
     - Arrival order. The order of sequence numbers is free.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Resets the top and all four partitions: the registers return to their reset values, the
       counters to 0, and the ring pointers, index, bitmap, replay queue, every FIFO and both PCS
       crossings of every port are emptied. Outstanding frames are lost, and the receive windows are
       unset. After the reset each partition sends a closing beat on ``sw_rx`` and on ``mac_tx``,
       each waiting for its ``tready``, then runs HOLDOFF and INIT.
   * - ``pcs_rst_nN`` alone
     - Empties both PCS crossings of port *N* and the top's PCS register stage of port *N*. Control
       words in flight are lost, and words that the core makes for ``pcs_ctl_tx`` while the crossing
       is in reset are discarded. Nothing else changes. The protocol recovers by its timers, without
       losing or repeating a frame.

The closing beats are:

- On ``sw_rx``: ``tvalid``, ``tlast``, ``tkeep`` = 0, ``tuser`` = 2'b01, ``tdata`` = 0. The switch
  discards the frame that it closes.
- On ``mac_tx``: ``tvalid``, ``tlast``, ``tkeep`` = 0, ``tuser`` = {1'b1, 13'b0}, ``tdata`` = 0. It
  is not written to the store and counts in no counter. The MAC discards the frame that it closes.

At power-up, and after a reset that came between frames, each output therefore shows a one-beat
error frame.
