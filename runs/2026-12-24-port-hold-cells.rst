Partition: hold buffers crowd the MAC receive pins, and the kit's hold cells relieve them
=========================================================================================

The partition on the mended RTL (P46) overflowed its global route by 298 edges, and its detailed route
stalled. Every overflowing edge lay within 23 um of the right edge, between y = 85 and 128 um, which is
the span of the ``mac_rx_*`` pins. 163 of the 164 entries in ``grt_congestion.rpt`` were horizontal,
on M2 and M4, the only horizontal signal layers of the partition::

   violation type: Horizontal congestion
     srcs: net:_08309_ ... net:mac_rx_tdata[144] net:mac_rx_tdata[141] ... net:u_rx_path.u_tracker.s1_data\[132\] ...
     comment: capacity:17 usage:19 overflow:2
     bbox = (119.7000, 109.4400) - (120.2700, 110.0100) on Layer -

Half the net names there (1,272 of 2,430) are nets of buffers, most of them hold buffers and the input
buffers between them. Each MAC receive input runs from its pin through an input buffer and a chain of
hold buffers to the tracker's first stage register. At FF that register's clock arrives 32.6 ps after
the mean arrival against which the port's minimum input delay of 0 counts, so with 8 ps of uncertainty,
5 ps of hold time and the tree stage's 10 ps margin the path needs about 56 ps::

   Startpoint: mac_rx_tdata[18] (input port clocked by core_clk)
   Endpoint: u_rx_path.u_tracker.s0_data[18]$_DFF_P_
   Corner: fast
                      0.00  183.04 v input external delay
      1.44    7.27   16.70  208.19 v hold19203/Y (BUFx2_ASAP7_75t_R)
      4.08   14.38   16.78  224.96 v hold12213/Y (BUFx2_ASAP7_75t_R)
      0.60    5.12   16.02  240.98 v hold19204/Y (BUFx2_ASAP7_75t_R)
      5.03   15.36   14.31  255.30 v input8594/Y (BUFx2_ASAP7_75t_L)
      3.87   13.89   21.40  276.69 v hold12214/Y (BUFx2_ASAP7_75t_R)
             14.38    1.34  278.03 v u_rx_path.u_tracker.s0_data[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   ...
             14.95    0.60  215.59 ^ u_rx_path.u_tracker.s0_data[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      8.00  223.59   clock uncertainty
                      5.00  228.59   library hold time
                            49.44   slack (MET)

This is P46's repaired path, timed on its global route database with the placement estimate of the
flow's tree stage.

The MAC receive inputs took 4.2 BUFx2 each on P46 (3.4 on P44, the earlier RTL rebuilt), and the
30 by 40 um corner beside their pins held 2,049 hold buffers (P44: 1,649). That corner was already at
its limit on the earlier RTL (P44: 23 overflowing edges). On the mended RTL it held 65 um2 more of
cells (847 against 782 um2), 29 um2 of them hold buffers, and overflowed. Why its first stage registers
needed more hold delay than on P44 was not traced.

Moving the configuration pins out of that corner did not help. With them on the left part of the upper
edge (P51) the overflow rose to 465 edges, all beside the ``mac_rx_*`` pins; at 47% to 75% of the edge
(P52) it fell to 164, still there. A target density of 0.75 on P51's pins (P53) failed to legalize
after the hold repair.

The fix is in the hold repair itself. The kit's hold cells (``HB1xp67`` to ``HB4xp67``) are barred by the
flow's dont-use list with the other weak cells, and the tree stage's repair fell back on ``BUFx2``. At
FF ``HB4xp67`` gives 33.8 ps for 0.102 um2 and ``BUFx2`` 12.8 ps for 0.073 um2, so the resizer, which
picks the buffer with the most delay per area, takes ``HB4xp67`` once it is allowed. The repair now lifts
the bar for its own run only (``level_repair_hold`` in ``flow/level.tcl``, the cells in
``flow/settings/clock_and_route.tcl``). On P46's placement (P54), and on P52's (P55):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - P46
     - P54
     - P55
   * - Hold buffers
     - 9,026 BUFx2
     - 5,900 HB4xp67
     - 5,788 HB4xp67
   * - Hold buffers a MAC receive input
     - 4.2
     - 1.3
     -
   * - Hold buffers in the corner beside those pins
     - 2,049 (149.4 um2)
     - 916 (93.5 um2)
     -
   * - Hold after the tree's repair (ps, FF)
     - 2.8
     - 8.6
     - 8.8
   * - Global route demand (all layers)
     - 764,281
     - 711,742
     - 703,567
   * - Overflowing edges
     - 298
     - 0
     - 0
   * - Global route WNS / TNS / hold (ps)
     - -22.5 / -1,086.4 / -36.0
     - -21.8 / -996.5 / -15.8
     - -18.9 / -949.1 / -9.4

P54 keeps the pins and the top's view of them, so it was taken on to the detailed route and signed
off. Its hold buffers take about the same area as P46's (5,906 at 0.102 um2 against 9,026 at 0.073 um2).
P56 (P55 with the ``mac_rx_*`` pins spread over 1% to 40% of the right edge) was stopped during placement
once P54 had no overflow.

Route and sign-off of P54
-------------------------

.. image:: llr_port_p54.png
   :width: 400

The routed partition of P54, drawn from its GDS (``make picture-port``).

The detailed route fell from 27,634 markers after its first pass to 1 after 30 (P40: 29,156 to 6), in
49 minutes. The one left is an M4 spacing to the bitmap macro's lower left corner::

   violation type: Metal Spacing
     srcs: net:_07740_ inst:u_rx_path.u_bitmap.u_ram.u_macro
     bbox = (74.8360, 99.3360) - (74.8370, 99.3600) on Layer M4

``make signoff-port`` (``signoff run`` whole, then the own checks by hand, because the make recipe stops
at the command's failure)::

   SIGNOFF FAIL llr_port (not signed off): 21 passed; failed: mutants, rtl, clocks, record; open: routing, slack, electrical

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff, SS unless named)
     - P40 (earlier RTL)
     - P54
   * - Setup WNS, endpoints
     - -57.2 ps, 42
     - -20.9 ps, 76
   * - Hold WNS at SS / TT / FF, endpoints at FF
     - -62.3 / -62.6 / -62.3 ps, 679
     - -27.9 / -24.0 / -25.0 ps, 38
   * - Slew misses at SS / TT / FF
     - 819 / 383 / 329
     - 356 / 30 / 18
   * - Port skew, clock slew
     - 83.8 ps, 89.8 ps (open)
     - 40.0 ps, 55.8 ps (pass)
   * - Route markers
     - 6
     - 1
   * - Static IR drop
     - 0.54%
     - 0.58%
   * - core_clk insertion mean and latest, skew (own check)
     - 351.3, 435.1, 129.1 ps
     - 355.7, 395.7, 72.7 ps
   * - Hold buffers (own check, not judged while hold is open)
     - 5.74%
     - 6.04%

The worst setup path runs from the bitmap's write address register into the duplicate counter, and
the hold misses are store read data (``st_rd_data``) into replay FIFO entry registers behind their gated
clocks. The bitmap's read clock now comes 107.5 ps ahead of the flops' mean at SS, 27.5 ps beyond its
plan of 80 ps, and the own clock tree check fails on it.

Two checks fail that passed on P40. ``rtl`` finds 2,057 of 13,828 registers different from the RTL:
its points list bits 2 to 4 of each word of ``u_ctl_in_crossing.memory`` only in the netlist, bits 61 to
63 only in the RTL, and bits 5 to 60 as different. The RTL writes constant zeros into bits 2 to 4 of
that word, so the names fit a memory that synthesis narrowed by those three bits and numbered again.
This was read from the names, not traced through the netlist, and ``equiv`` (the final netlist against
synthesis) passes. ``mutants`` caught 25 of 30 in its full draw (at least 85% needed): the survivors are
in the PCS transmit crossing's full flag and reset synchronizer, the bitmap's write enable, a counter's
saturation flag and a FIFO entry's clock gate. ``record`` fails because ``runs/signoff.csv`` still held
P40's figures. The pending list has every miss.
