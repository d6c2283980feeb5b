Partition routed on the current flow, and the top's core clock entry
=====================================================================

The build cache was lost with a machine shutdown, so the partition was built again from its RTL with
the flow as it stands (P36). It had not been routed since P15, and its flow has changed since then: a
tree buffer every 25 um of segment, every clock network net marked as a clock net, and repair on the
global route from its SPEF. While it routed, three top runs (T32 to T34) were taken to global route on
early views of P36, written from its global route database (``ABSTRACT_SOURCE=grt``) into a separate
build folder. Every figure rests on the SRAMs' typical-only views, and the top's on the partition's
early views as well: estimates.

Partition P36
-------------

The stages up to placement gave exactly P15's figures (-2.6 ps, 54,243 cells, 9,023.3 um2). The tree
stage gave 0.6 ps of setup and 0.5 ps of hold, with every scheduled pin within 8.0 ps. The global route
had no overflow and read, after its repair::

   grt: wns_ps -21.3, tns_ps -858.2, hold_ps -70.6

The detailed route took 2 h 19 min on twelve threads (P15: 3 h 21 min) and left 7 markers after its 30
passes (P15: 15)::

   pass 0    33,905 markers
   pass 4     1,358
   pass 9       488
   pass 19       24
   pass 29        7

The ECO stage then repaired the routed database, as set, and its detailed route started over. It
reached 15,732 markers at 60% of its first pass and stopped::

   [ERROR DRT-1231] Pin u_replay_fifo.entry_data\[778\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 140 eco: detailed route stopped: DRT-1231

That is P18's outcome again, so the partition now leaves its routed database unrepaired, as the top
does (``eco_repair 0``), and the final database, GDS and views were written from P36's routed database
(the route was not run again, since only the ECO setting had changed). On the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction, SS setup, FF hold)
     - P15
     - P36
   * - setup WNS (ps)
     - -84.1
     - -55.2
   * - setup TNS (ps)
     - -1,806
     - -1,117.0
   * - hold WNS (ps)
     - -64.1
     - -81.7
   * - slew misses
     - 519
     - 969
   * - route markers
     - 15
     - 7

Setup improved with the tree buffers, and hold and slew got worse, since the hold repair is off on the
global route and nothing repairs the routed database.

The top's core clock entry
--------------------------

The top's flops are delayed to the latest of the leads that its scheduled pins need: each partition's
clock pin must arrive the partition's own insertion (303.0 ps on P36's early view) ahead of them, and
each bank 100 ps ahead. With the core clock port between the column and the band, the trunk to
partition 0's clock pin ran about 600 um up the switch strip, and the core clock's flops sat at 773.0 ps
mean at the tree stage (T32, the committed flow on P36's early views).

The port now enters in the middle of the column, in the channel between partitions 1 and 2. The
trunks to the partitions' pins are short; those to the banks and the band's root run down the switch
strip to the gap above the band first, so that no leg crosses the partitions or the notch. In T33 the
channel region's root still hung on the trunk's end in the band, about 300 um away, and its flops came
out at 714.5 ps, which set the mean. In T34 each region root hangs on the trunk's stop nearest it. The
lead is then set by the far banks' trunks (14 stages), 683.8 ps.

T33 and T34 also keep global placement out of the notch's inner corner (a soft blockage from 20 um left
to 30 um right of the corner, and from 20 um below it to 10 um above). The corner is where port 3's
write link turns into the gap above the band.

.. list-table::
   :header-rows: 1

   * - Figure (global route after repair)
     - T32
     - T33
     - T34
   * - core clock flops, mean at the tree stage (ps)
     - 773.0
     - 715.4
     - 718.3
   * - setup WNS / TNS (ps)
     - -41.3 / -325.6
     - -2.6 / -2.6
     - -16.6 / -91.8
   * - hold WNS at FF (ps)
     - -44.4
     - -57.5
     - -22.3
   * - overflow
     - 0
     - 0
     - 0
   * - cells in the 20 by 15 um square at the corner (um2)
     - 149.1
     - 79.5
     - 80.7
   * - densest 10 um bin in the band's gap (um2)
     - 65.7, at the corner
     - 63.7, 30 um right of it
     - 63.7, 30 um right of it

T32's worst setup path runs from the input ``sw1_rx_tready`` into ``u_port1``, and its worst hold
endpoints are port 2's bank write registers. T34's worst setup path is the input ``sw0_rx_tready``
into ``u_port0``, and its worst hold endpoints are port 3's bank write registers. T33's worst hold
misses were at the partitions' switch inputs (-56.0 ps at ``u_port0/sw_rx_tready``). T34's scripts
are kept.

The insertion target is not in reach of this structure. A trunk stage of BUFx16f every 60 um takes
about 48 ps (30 ps in the buffer), so the far banks, about 740 um from any point of the left edge that
also serves the partitions, need about 580 ps of trunk, and a partition's latest flop lies about 170 ps
after its mean. The flops of T34 sit at 718.3 ps mean against 600 ps for every flop.

Not run
-------

None of T32 to T34 was routed in detail, so the corner's effect on the route markers is not known. The
top has not been built on P36's final views. Flat timing and the flat clock tree check were not run
on P36.

P36's whole signoff run
-----------------------

``signoff run signoff/llr_port.toml --record`` on P36 (1,991 s) ended in SIGNOFF OPEN: 22 checks
passed, and routing, lvs, slack, clocks and electrical stay open under their pending rows, now
rewritten with P36's figures. Its own lines::

   slack        setup/func/SS -55.2 ps, replay FIFO read pointer to mac_tx_tdata[239], 85 endpoints
                hold/func/SS -67.1 ps, sw_tx_tdata[216] to u_tx_skid.entry_data[250], 182 endpoints
   electrical   slew/func/SS 969 pins over 200 ps (worst 505.8 ps)
   clocks       port skew at SS 103.3 ps (at most 50), clock slew at TT 191.3 ps on u_tx_skid
   routing      7 markers, at the index and bitmap macros' corners
   lvs          1 short, VDD to net4020 on M4 beside the odd index macro

The own checks on its final database pass: scan shift of 9 chains, hold buffers 6.44% (8,648
buffers), SLVT 3.48%. Flat timing and the clock tree check were not run on P36.

.. figure:: llr_port_p36.png
   :width: 300

   P36's final GDS (``flow/picture.py``).
