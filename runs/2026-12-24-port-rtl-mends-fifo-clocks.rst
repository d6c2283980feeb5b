Partition: four RTL faults mended, the crossing exceptions narrowed, and the gated FIFO clocks on the global route
==================================================================================================================

The build folder of the earlier runs was lost with the machine, so both levels are rebuilt from the
checkout. Four RTL faults were mended with a failing bench test each, the crossing exceptions now
end at the synchronizers' D pins, and the hold-buffer check no longer judges a level whose hold is
open. This record follows a rebuild of the partition on the earlier RTL (P44), a trial on its
replay FIFO's gated clocks (P45), and the partition laid out on the mended RTL (P46 to P50). Every
figure rests on the SRAMs' typical-only views: estimates.

RTL faults and their tests
--------------------------

Each test was run on the RTL before its mend, where it fails, and passes on the mended RTL. Signoff
takes at most 12 runs in a bench list, so each new test runs after an earlier one in the same
simulation (``+then=``).

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Fault
     - Run
     - Before the mend, and the mend
   * - Control words lost when NACK words come back to back
     - ``+test=dr_ctl +then=ctl_burst``
     - ``NACK_STALE 144 ... expected 384`` and ``CTL_CRC_ERRORS 2 ... expected 8``. The decoder now
       takes a word every core cycle, counts a word's stale numbers at once and hands the outstanding
       ones to the replay queue from two word slots.
   * - ``mac_tx_tvalid`` at 0 inside a replay frame
     - ``+test=dr_replay +then=replay_gap``
     - ``mac_tx_tvalid low inside frame 427 (replay 1)``. A replay starts once the whole frame or nine
       beats are buffered, or two beats with no new-frame beat in the eight cycles before.
   * - A command behind data beats that the MAC holds answered late
     - ``+test=config +then=cfg_held``
     - ``response ... 114 cycles after its first beat was taken ..., expected at most 64``. A command
       goes from the ``sw_tx`` pins to the decoder port and no longer enters the skid buffer.
   * - The ring tail stops while ACKs apply every second cycle
     - ``+test=smoke +then=ack_fast``
     - ``sw_tx_tready 0 in 36 cycles at a first beat with at most 150 of the ring's 1024 beats
       unfreed`` and ``mac_tx carried 98.20% of 2000 cycles``. A tail lookup that returns with an
       applied ACK is kept.

The new tests made the bench's Verilator build take 435 s instead of 62 s, because the test
selection task was called from two places and Verilator compiles a task's body at every call. It is
now called from one loop, with the same output from every run.

The crossing exceptions and the hold-buffer check
-------------------------------------------------

Both partition SDC files and the flat timing script bounded and excepted every path into a
synchronizer's first stage, which took in the same-clock shift path into its scan input. The
exceptions now end at the first stages' D pins. ``make sync-scan`` reads both SDC files on a six-flop
netlist in ``tests/cases`` and finds the hold check on the first stage's SI pin (21.62 ps at fast in
the functional mode) and the crossing into its D pin bounded and without a hold check;
``make sync-scan-bad`` fails on the earlier whole-cell form in both modes. The hold-buffer check now
reads the hold slack that flat timing writes and fails as not judged while it is negative, or when
the figure is missing, stale or unparsable (``make hold-buffers-bad``).

The partition on the earlier RTL (P44)
--------------------------------------

The flow of the last landing rebuilt the partition on its own RTL to the global route, to see where
its replay FIFO's clocks go late. The tree stage read 0.5 / 0.0 / 4.7 ps after 9,195 hold buffers.
The global route began its repair at -418.7 ps and ended one round at -177.2 / -6,563.3 / -58.2 ps
(P40: -21.0 / -598.5 / -61.5), with the worst path from ``u_replay_fifo.read_ptr_q[0]`` into the
``mac_tx`` register ``st_wr_addr[1]``, through a NAND2x2 with 227 ps of slew.

The tree stage's estimate against the global route's parasitics (SS, the tree stage's netlist):

.. list-table::
   :header-rows: 1

   * - core_clk flops
     - Global route minus estimate, mean / largest (ps)
   * - 4,096 replay FIFO entry registers
     - +24.1 / +97.2
   * - 8,970 other flops
     - +11.3 / +62.1

Over all 13,066 flops the clock arrives at 373.5 ps on average and 396.4 ps at the latest on the
estimate, and at 388.9 and 485.3 ps on the global route.

The largest difference lies in one stage. For ``u_replay_fifo.entry_data[2522]`` the branch net of
entry 6's gate to its leaf buffer takes 50.0 ps on the estimate and 118.5 ps on the global route. The
net spans 90 um between its seven leaf buffers and holds 43.8 fF and 6.6 kohm in all. Its Elmore delay
is 4.3 to 13.0 ps to six of them and 76.2 ps to ``clkbuf_leaf_14``, reached over 182 segments and
4.65 kohm, about 230 um of M4 and M5. The route to that one leaf wanders far from the straight line,
and no uniform wire resistance or capacitance in the estimate fits every flop: with the clock wire's
resistance doubled and its capacitance raised by half, the FIFO flops fall 78 ps early to 5 ps late
against the global route and the others 98 to 34 ps early, and a late derate of 5 on the 43 clock
nets longer than 60 um leaves the FIFO flops 87.5 ps early to 57.1 ps late. Halving the resistance
of the 40 branch nets in the global route's parasitics, as a wider wire would, moved the latest FIFO
clock by 26 ps at most.

Buffered branch nets (P45, not kept)
------------------------------------

A trial on P44's placement cut every clock net over 60 um whose loads are all buffers into groups
along its longer side, each with a BUFx4 at its centre (74 buffers, on the replay FIFO's, the skid
buffer's and the ``mac_tx`` register's gated trees). The tree stage then inserted 10,389 hold
buffers (P44: 9,195), the global route began its repair at -191.7 ps, and the FIFO entries' latest
clocks came 489.8 to 533.9 ps on the global route against 397.8 to 425.1 ps on the estimate. The
groups, cut along one side, still spanned up to 70 um across it, and their routes wandered as the
branch nets had. The change was not kept.

The partition on the mended RTL (P46)
-------------------------------------

The mended RTL synthesizes to 168 um2 more cells (7,809.8 um2), about 150 um2 of it in the control
word decoder by a synthesis of that module alone, so the core grew from 126.090 to 127.278 um at 54%.
Placement read -2.2 / -15.6 / -0.4 ps and the tree stage -2.2 / -5.3 / 2.8 ps with 9,026 hold
buffers. The global route read -22.5 / -1,086.4 / -36.0 ps after one round of repair (P40: -21.0 /
-598.5 / -61.5 ps), but its first pass overflowed 298 edges, on M2 (153) and M4 (129), in the right
edge's upper part:

.. code-block:: text

   M2              416302        198223           47.62%             5 /  0 / 153
   M4              470977        207999           44.16%             3 /  0 / 129
   Total          1913060        764281           39.95%             9 /  3 / 298

The overflowing edges lie at x = 100 to 128 um, y = 90 to 128 um, between the bitmap macro and the
``mac_rx`` pins, and carry ``mac_rx_tdata``, the receive tracker's stage data and ``cfg_rsp_data``.
The flow does not stop on overflow, and the detailed route began. It fell from 37,347 markers to
13,966, 13,087, 8,320, 7,666 and 7,435 in six passes (P40: 29,156, 5,682, 4,698, 597), so it was
stopped.

.. figure:: llr_port_p46_place.png
   :width: 400

   P46's cells after the global route's repair, drawn by ``flow/top/image.tcl`` from its database
   and reduced to 16 colours with ImageMagick's ``convert``. The right third, beside the ``mac_rx``
   and store pins, is packed solid. The dark corners at the right edge are the placement blockages.

Three placements against that overflow (P47 to P49, not kept)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 44 16 30

   * - Run
     - Change from P46
     - Overflow (edges)
     - Where
   * - P46
     - none (density 0.70, corner blockages 7.5 by 15 um, cut short at a tap column)
     - 298
     - x = 100 to 128, y = 90 to 128 um
   * - P47
     - target density 0.65
     - 1,925
     - the same region
   * - P48
     - upper corner blockage 20 by 38 um, laid row by row between the tap cells
     - 2,859
     - x = 70 to 90, y = 100 to 128 um, round the bitmap macro
   * - P49
     - upper corner blockage 14 by 38 um, the same way
     - 1,409
     - the same

The first attempt at the larger blockages stopped the placement stage (``DPL-0033``, tap cells off
their rows), because a blockage over a tap column took the column's sites. Every change moved the
cells that the corner held elsewhere in the same quarter and raised the demand (45.7% and 44.1% of
the tracks against 40.0%).

What moved is the configuration request. Its 64 data registers now load from the ``sw_tx`` pins on
the left edge instead of the skid buffer's output, and timing-driven placement put them beside the
``cfg_*`` pins at the upper right (centre at y = 123.9 um, against 85.3 um on the earlier RTL), inside
the region that overflows.

P50 registered the command beside the ``sw_tx`` pins before the decoder port, one cycle more of a
response time that the specification bounds at 64 cycles (the top's bench passed 19 of 19 items, the
partition's 16 of 16, coverage and mutants passed). The request registers stayed at the upper right
(y = 123.9 um), so their input path did not place them there. The global route overflowed 99 edges in
the same region (M2 64, M4 35) and read -19.8 / -1,161.0 / -47.2 ps after its repair. The detailed
route fell from 34,486 markers to 11,468, 10,560, 5,697 and 4,776 in five passes, far behind P40,
and was stopped. The RTL change is not kept. The drop from 298 to 99 edges is within what the
placements above spread over, so it does not show that the command path caused the overflow.

Not run, and left open
----------------------

- No layout of the mended RTL is routed, so neither level's whole ``signoff run`` was made on it.
  The top was not laid out. The pending list and the README's table keep P40's and T39's figures,
  from the earlier RTL.
- Flat timing and the hold-buffer check were not run on a routed database; the check's new inputs
  were shown on its bad-input cases only.
- The ``sync-scan`` check reads the SDC files on a six-flop netlist. Their reading on the stitched
  partition, where every first stage has a scan input, waits for a layout.
- Why single branch nets of the FIFO's gated trees wander on the global route (P44) was not traced
  into the router's congestion map.
