Huemul-LLR integration notes
============================

``llr_top`` sits between the switch core and the MAC and PCS of one SerDes quad, and serves the
quad's four 200G ports. These notes list what the chip around it must provide. The signals and their
rules are given in the interface specification, and the design in the Huemul-LLR specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Clock
     - Source
     - Notes
   * - ``core_clk``
     - Switch core clock tree
     - 1.0 GHz. The block's own tree adds at most 600 ps of insertion delay, with the SRAM clock pins
       scheduled early as listed in the specification. Setup uncertainty 30 ps, hold 8 ps.
   * - ``pcs_clk0`` to ``pcs_clk3``
     - SerDes of port 0 to 3
     - 781.25 MHz (1.28 ns), one for each port, asynchronous to ``core_clk`` and to each other. Each
       clocks only its port's PCS register stage and the PCS side of its crossings.

The port budgets are counted from the mean clock arrival at the block's port registers: 450 ps on the
switch ports, 380 ps on the MAC ports and 520 ps on the PCS words, for inputs and outputs. The MAC ports
are in the ``core_clk`` domain and each port's PCS words in its ``pcs_clk`` domain. In scan shift every clock runs at 100 MHz.

Resets
------

``core_rst_n`` and ``pcs_rst_n0`` to ``pcs_rst_n3`` are active low and asynchronous. The block
synchronizes each pin in each domain that it resets, so you can assert and release them in any order
and at any time, as long as each stays low for at least 16 cycles of the slower of ``core_clk`` and the
port's ``pcs_clk``. The clocks must run during the reset.

A core reset loses the frames that are outstanding on every port. After it, each port closes any
frame that the reset cut, waits ``INIT_HOLDOFF`` cycles and exchanges INIT and INIT_ACK with its
partner. Frames that the port delivered before the reset, or before its ``enable`` was cleared, and
had not yet acknowledged are delivered again. A PCS reset of one port loses only control words,
which the protocol recovers.

Closing beats and the abort bit
-------------------------------

After a core reset each port first sends a closing beat on ``sw_rx`` and on ``mac_tx``: a one-beat
frame with ``tlast`` and ``tkeep`` = 0 that ends any frame cut by the reset. On ``sw_rx`` it has the
error bit ``tuser[0]`` set, and the switch must discard the frame that it closes. On ``mac_tx`` it has
the abort bit ``tuser[13]`` set, and the MAC must discard the frame that it closes and send nothing
for it, or end it on the line with an invalid FCS. At power-up each output shows one such frame with
nothing before it, which must be discarded as well.

What the switch must do
-----------------------

- Send data frames of 64 to 9,216 bytes with their beats back to back, ``tkeep`` full on every beat
  but the last.
- Start a new frame on ``sw_tx`` after a core reset, and discard a frame that ends with a closing
  beat on ``sw_rx``.
- Accept that ``sw_tx_tready`` falls inside a frame while the MAC holds the line.
- Accept frames on ``sw_rx`` in arrival order rather than sequence order, with ``tvalid`` gaps inside
  a frame, and treat a frame with ``tuser[0]`` on its last beat as bad.
- Send configuration frames with ``tuser[0]`` set, one command at a time per port, and take the
  response beat (``tuser[1]`` set) from ``sw_rx``. A configuration frame is served in every link
  state, so you can read the counters or clear ``enable`` while the partner is silent. A data frame
  held at its first beat also holds the configuration frames behind it. Send the command on another
  port in that case, because any port can address any target.
- Keep ``sw_rx_tready`` high often enough that the 8-beat FIFO does not overflow. A frame cut by an
  overflow is delivered with the error bit and recovered by the protocol.

What the MAC and PCS must do
----------------------------

- Send every ``mac_tx`` frame whole, with ``tuser[11:0]`` as the sequence number in the frame's
  header, and discard a frame closed by the abort bit. The MAC may hold ``mac_tx_tready`` low at any
  beat.
- Deliver received frames on ``mac_rx`` without a ``tready``, with the sequence number on every beat
  and the FCS result on the last beat. A frame with a bad FCS must still be delivered, with
  ``tuser[12]`` set.
- Carry each ``pcs_ctl_tx`` word to the partner's ``pcs_ctl_rx``, at most one word a ``pcs_clk``
  cycle. A word may be lost or corrupted on the way. The PCS must take every word, because
  ``pcs_ctl_tx`` has no ready.
- Keep the frames and words of the link within ``INIT_HOLDOFF`` cycles of round trip, and set the
  timers as the interface specification requires.

Placement and pins
------------------

The block is an L-shaped macro of 392.904 x 765.180 um with a notch of 134.892 x 557.280 um at its
top-right corner for the quad's PCS, 25.0% of the bounding box. These are the figures of the routed
top (run T37), and they follow the partition's abstract (128.034 x 128.25 um in P39) whenever it
changes. The partition of run P40 is 128.196 x 128.25 um, on which the top's floorplan is 393.120 x
765.180 um with a notch of 134.946 x 557.280 um (run T38).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - Left outer edge
     - ``sw0`` to ``sw3``, port 0 at the top
   * - Notch, vertical inner edge
     - ``mac0`` to ``mac3``, port 0 at the top
   * - Notch, horizontal inner edge
     - ``pcs0_ctl`` to ``pcs3_ctl``, ``pcs_clk0`` to ``pcs_clk3`` and ``pcs_rst_n0`` to
       ``pcs_rst_n3``, port 0 at the left
   * - Left outer edge, below the switch ports
     - ``core_clk``, ``core_rst_n``, scan and test pins, on the side of the switch core that drives
       them

The block routes on M1 to M7. M8 and M9 carry its power mesh, and the notch is a blockage on every
layer.

Power
-----

The block has one supply, VDD, and ground, VSS, on its M9 mesh, which you connect at bump positions on
a regular pitch. The static IR drop budget of 3% is split, 1% inside each partition and 2% in the
top's grid down to the partition pins. The chip grid above the block must stay within its own share.
The SRAMs draw about 6 mW for each of the 16 replay banks and 5.5 mW in each partition. The cell power
is estimated from the testbench's workload run.

Scan
----

``scan_en`` and ``test_mode`` select scan shift. ``scan_in[43:0]`` and ``scan_out[43:0]`` carry 44
chains: 9 for each partition (8 on ``core_clk`` and 1 on its ``pcs_clk``), 4 on ``core_clk`` for the
top and 1 for each ``pcs_clk`` at the top. Each chain stays in one clock domain. In ``test_mode`` the
reset synchronizers pass the reset pins through, so the tester controls the resets.

Views delivered
---------------

The Makefile builds these views for the partition and for the top from a clean checkout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Layout of ``llr_port`` and ``llr_top``
   * - LEF
     - Abstracts with pins, blockages and the notch
   * - Liberty
     - Timing models of both levels. They rest on the typical-only SRAM views, so their figures are
       estimates.
   * - Netlist
     - Final Verilog netlists
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints of each mode (``func``, ``shift``)

The table of scheduled clock offsets, with clock pins, reasons and achieved latencies, is in the
specification, section Clocks and scheduled skew. The hold-buffer area of each level is reported with
the run results.
