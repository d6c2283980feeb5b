Partition: clock nets on M4 and M5, a one-hot head select, and setup repair on the routed database
===================================================================================================

P37's routed partition missed hold by 77.7 ps at FF on 1,103 endpoints, nearly all of them replay FIFO
entry registers fed from ``st_rd_data``, and its port registers' clock came up to 122.2 ps after the
mean. Its setup miss (-100.2 ps) is the replay FIFO's head word into the ``mac_tx`` register. This
record follows both from P37's reports to the partition run P39. Every figure rests on the SRAMs'
typical-only views: estimates.

Where the gated trees lose their time
-------------------------------------

Timed on P37's placement estimate, the tree stage put the replay FIFO's gated flops within 40 ps of
the level's mean (entry 4: 351.2 to 396.4 ps at SS). On the global route the same flops reached
491.9 ps, and 487.2 ps on the routed database. A probe of every clock net's wire delay on P37's
global route parasitics found the cause in the branch nets that join each gate's tree to its leaf
buffers:

.. list-table::
   :header-rows: 1

   * - Net (global route of P37, SS)
     - Loads
     - Span (um)
     - Wire delay (ps)
   * - ``clknet_1_0__leaf_u_replay_fifo.g_entry[4].u_gate.gclk``
     - 8
     - 91.3
     - 88.1
   * - ``clknet_1_0__leaf_u_replay_fifo.g_entry[12].u_gate.gclk``
     - 7
     - 92.9
     - 83.4
   * - the other 30 such nets of the replay FIFO
     - 6 to 11
     - 71 to 101
     - 11.5 to 58.3
   * - worst net of the ungated tree
     - 11
     - 47.8
     - 13.4

The routed net of entry 4 has 254 um of wire, 129 um of it on M2 and M3, whose resistance is about
twice that of M4 and M5. The tree stage times clock wires with M5's resistance.

Two changes were tried on P37's tree database, each judged on its global route:

.. list-table::
   :header-rows: 1

   * - Global route of P37's tree database (SS; hold at FF)
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Flop clock mean / latest (ps)
   * - P37 as routed (clocks on M2 to M5)
     - -56.3
     - -1,290.8
     - -80.4
     - 375.8 / 497.2
   * - long branch nets split into groups of four leaves, clock gates moved to earlier taps
     - -98.0
     - -3,584.0
     - -137.1
     - 400.9 / 501.7
   * - the same, clocks above the leaves on M4 and M5
     - -105.4
     - -3,593.5
     - -101.1
     -
   * - clocks above the leaves on M4 and M5 alone
     - -85.9
     - -2,762.6
     - -54.0
     -

Splitting the branch nets added a stage to every gated tree and left the wire where it was (the
split net of entry 0 still took 80.2 ps over 79.4 um), so it was dropped. Routing the clock nets
above the leaves on M4 and M5 (``route_clock_layers``; the global router keeps leaf nets on the
signal layers) took 26 ps off the hold miss. It costs setup, because the critical paths end on the
gated ``mac_tx`` register, whose late clock had been helping them. That setting is kept.

The head word's select
----------------------

P37's worst setup path starts at ``u_replay_fifo.read_ptr_q[1]``, which selects the head word among
16 entries for 256 data bits. Its buffer tree is a chain of seven buffers across the MAC edge (597 ps
from the flop's output to the last buffer on P37's global route), one stage of which took 177 ps of
wire. A first try (run P38) replaced the pointer's mux with eight one-hot copies of the read pointer,
one for each 32-bit slice of the head word. Synthesis kept all 128 copies and the netlist fell from
51,948 to 49,566 cells, but the global route overflowed on 6,489 edges (M2 and M4, 47.8% in use
against 40.9%) and timed -124.4 ps setup and -104.9 ps hold, so the change was reverted and the
partition was rebuilt from the frozen RTL. A repeat of P38 to its global route (the same figures)
put 2,663 of the 3,253 boxes of its congestion report at x 64 to 112 um, y 0 to 64 um, around the
two index macros, where the routed partitions leave their markers, and 356 beside the bitmap macro.
The mux itself maps to pin-dense OA222 and OA22 cells (1,814 against 633). Why the cells crowd beside
the index macros was not traced.

Setup repair on the routed database
-----------------------------------

P37's ECO repair met setup (+10.5 ps) with 67 resized cells and 5 buffers, and its 2,702 hold buffers
were what the route could not absorb. The ECO stage now repairs slew and setup alone
(``eco_hold_repair``), and keeps the routed database where its route leaves more markers than the
first route did.

P39 on the rebuilt partition, the ECO's try stopped
---------------------------------------------------

The partition was rebuilt with the clock layers alone (P39). Placement and tree came out as P37's,
and the global route gave the trial's figures. The detailed route took 3,767 s on twelve threads and
left 9 markers, 8 of them at the odd index macro's upper right corner, where P37 left its 2 and P15
its 10.

The ECO stage's repair of the routed database, without hold, took setup from -115.0 to +10.2 ps on
its estimates with 68 resized cells and 8 buffers, and slew with 66 buffers, so 101 nets lost their
wires. Their route fell from 5,117 markers after its first pass to 781 after its second, and then
stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_replay_fifo.entry_data\[3848\]$_DFF_P_/SE does not have access point
   eco: no access point for u_replay_fifo.entry_data\[3848\]$_DFF_P_/SE, routing net10259 again

The retry took the scan enable net's wires off, and the router began anew at 35,051 markers, as far
from clean as the first route. It was stopped, the repair was set off again, and the final database
is the routed one. Why a pin that had access in the first route loses it after the repair's
incremental legalization was not examined.

Signoff on P39 (``signoff run signoff/llr_port.toml --record``) ends in SIGNOFF OPEN with 23 checks
passed, as P37:

.. list-table::
   :header-rows: 1

   * - Figure (signoff's extraction)
     - P37
     - P39
   * - setup WNS at SS (ps), endpoints
     - -100.2, 125
     - -115.0, 119
   * - hold WNS at FF / TT / SS (ps)
     - -77.7 / -71.7 / -67.5
     - -62.6 / -57.4 / -47.6
   * - hold endpoints at FF
     - 1,103
     - 785
   * - port registers' clock from the mean at SS / TT / FF (ps)
     - 122.2 / 108.8 / 100.4
     - 95.2 / 83.7 / 76.0
   * - clock slew at TT (ps), pins over 60 ps
     - 89.5, 6
     - 91.3, 4
   * - slew misses at SS / TT / FF
     - 950 / 376 / 336
     - 958 / 439 / 388
   * - route markers
     - 2
     - 9
   * - core_clk skew at SS / FF, own check (ps)
     - 172.7 / 133.5
     - 146.3 / 109.8
   * - core_clk insertion mean / latest at SS (ps)
     - 333.8 / 455.9
     - 331.3 / 426.5
   * - scheduled macro pins, worst error (ps)
     - 12.6
     - 7.1

The latest flop clock on the routed partition (the flow's extraction) fell from 487.2 to 455.6 ps.
Hold, port skew and the tree's skew improved. Setup is 14.8 ps worse on the same path, whose capture
register's gated clock is no longer late. The hold buffers (6.44%), the SLVT share (3.47%) and the
scan shift (9 chains) are as in P37, since the tree stage is unchanged.

The top on P39, to its global route
-----------------------------------

The top's flow (T36) ran to its global route on P39's views: tree stage -15.2 / -54.6 / -11.3 ps,
global route -82.8 / -653.8 / -10.7 ps with no overflow (T35: -60.4 / -381.6 / -13.1 ps), worst
``sw0_rx_tready`` into ``u_port0``. It was not routed in this session, so T35 on P37 stays the top's
routed record. The top's route now runs to pass 8 and has not been run so.

Not run or not examined
-----------------------

- Why the one-hot head select (P38) crowds the cells beside the index macros.
- The loss of the scan enable pin's access after the ECO's legalization.
- The tree stage's move of far flops at the top: on T35's placement it moved 97 flops, and the clock
  net repair that follows it at the top then stopped on stale parasitics (EST-0104), so it stays set
  for the partition alone.
