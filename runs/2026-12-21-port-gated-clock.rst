Partition clock: the replay FIFO's gated trees
==============================================

The replay FIFO's entry registers are clocked late in the routed partition: up to 107.7 ps after the
mean at SS in run P15, which makes the port skew miss and most of the hold misses on ``st_rd_data``.
Runs P25 to P27 of the run table change the tree stage and time the result on a global route of the
tree database (no repair, the clock nets routed with the signals on M2 to M5), the same probe that
measured P15's tree, P21 and P22 in the record "Partition: extracted timing at every corner and the
repair on the routed database". Each ran from P15's placed database on two or three cores beside the
top's detailed route. Timing figures rest on the SRAMs' typical-only views: estimates.

Where the time goes
-------------------

On P15's final database and signoff's extraction at SS, the latest entry register's clock path is::

   clkbuf_leaf_4_core_clk/Y                                     fanout 5      1193.84
   u_replay_fifo.g_entry[14].u_gate.u_icg/GCLK (ICGx1)                        1246.68
   clkbuf_0_u_replay_fifo.g_entry[14].u_gate.gclk/Y (BUFx12)                  1277.97
   clkbuf_1_0__f_u_replay_fifo.g_entry[14].u_gate.gclk/Y (BUFx12)  8, 49.11 fF  1325.00
   clkbuf_leaf_14_u_replay_fifo.g_entry[14].u_gate.gclk/A   slew 173.50, wire 50.60  1375.60
   clkbuf_leaf_14_u_replay_fifo.g_entry[14].u_gate.gclk/Y                     1435.51
   u_replay_fifo.entry_data[485]$_DFF_P_/CLK                                  1438.95

Each entry's gate clocks 256 flops spread over 70 by 95 um, because the read mux places the 16 entries'
bits side by side. Its gated tree has two branch buffers above 13 leaf clusters, so each branch net runs
to eight leaf buffers across half the FIFO. That net alone costs 50.6 ps of wire delay and 173.5 ps of
slew once routed on M2 and M3. The tree stage's placement estimate saw far less (latest entry 33 ps
after the mean).

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage
     - Flop mean (ps)
     - Latest entry (ps)
     - Flops over mean + 50 ps
     - Setup / hold (ps)
   * - P15
     - as committed before these runs
     - 381.2
     - 490.5
     - 303
     - -105.7 / -65.5
   * - P25
     - each gate cloned for every 32 nearby flops (172 clones), clone at the group's center
     - 387.1
     - 580.7
     - 1,705
     - -102.1 / -190.5
   * - P26
     - a buffer every 25 um of tree segment (``-distance_between_buffers 25``)
     - 375.8
     - 487.5
     - 300
     - -37.9 / -70.6
   * - P27
     - P26, and clock nets buffered past 40 um (``repair_clock_nets``, 99 buffers on 38 nets)
     - 355.5
     - 503.5
     - 792
     - -53.2 / -85.3

P25 balanced well on the placement estimate (entries 364.1 ps mean, 401.5 ps latest, against 352.7 ps
for all flops), but the global route put every cloned branch later, because each entry's clock now
passes a gate and two buffers inside the packed FIFO, and every one of those nets is routed longer
than estimated. The clones were taken out. P25 also left the bitmap's ``rclk`` 23.1 ps early, since
no tap of the new tree was near its target.

P26 kept the gates as they are and let the tree builder buffer long segments. Setup on the global route
improved from -105.7 ps to -37.9 ps, but the latest entry stayed late (487.5 ps), on the same branch
net as P15's (eight leaf buffers, 49.45 fF, 136.5 ps through the far leaf buffer), because the tree
builder buffers the segments above the branch points and not the branch nets that fan out to the leaf
clusters.

P27 added buffers on the long clock nets after the tree, without balancing the tree again, so the
branches that got them moved apart from the rest: the flops spread from 279.8 to 522.3 ps on the global
route, and the latest flop is now a ``u_tx_skid`` entry behind two such buffers.

The flow keeps P26's setting (``cts_buffer_distance 25`` in the partition's settings). None of these
trees was routed in detail, so the port skew, hold and slew figures of the pending list stay P15's.
The next change is to the gated trees' branch nets themselves: split each one that reaches across the
FIFO by place, with a buffer at the center of each part, the same for all 16 entries, and balance the
result against the ungated flops before the schedule is hung.

Second set of trials
--------------------

Runs P28 to P33 start from the same placed database and are timed on the same global route probe.
P31 is the committed tree stage with every clock net marked as a clock net (see the record "Top: clock
nets on the upper layers, and the channels kept free"). Its schedule and its 8,648 hold buffers came out exactly as P26's,
so the partition's own clock buffers were already clock nets, and P26's probe figures stand for it.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage
     - Flop mean (ps)
     - Latest entry (ps)
     - Flops over mean + 50 ps
     - Setup / hold (ps)
   * - P26
     - committed (a buffer every 25 um of segment)
     - 375.8
     - 487.5
     - 300
     - -37.9 / -70.6
   * - P28
     - P26, clock nets above the leaves routed on M4 and M5
     - 373.8
     - 476.4
     - 359
     - -80.6 / -49.1
   * - P29
     - P26 and a buffer at each branch point over 10 um
     - 476.6
     - 622.1
     - 444
     - -58.2 / -101.4
   * - P30
     - P31, each FIFO gate's two branch buffers replaced by four, one at the center of each quarter
       of its leaves
     - 388.4
     - 633.3
     - 1,285
     - -61.9 / -236.8
   * - P33
     - P31 with leaf clusters of 10 flops within 15 um
     - 394.4
     - 524.9
     - 339
     - -128.8 / -99.2

None of them is kept. The upper layers (P28) moved the latest entry by 11 ps and traded setup for
hold, as the same change did on P15's tree. Branch point buffers (P29) added a stage to every branch,
about 100 ps of insertion, and spread the flops further. The scripted split (P30) looked right on the
placement estimate (latest entry 409.5 ps, no flop over the mean plus 50 ps) and was far worse once
routed: the new buffers sit inside the packed FIFO, legalization moved them off their centers, and
their nets detour as the old branch nets did. A split into two halves gave 718.3 ps. Smaller leaf
clusters (P33) gave each gated tree more leaves and longer trunks. A second level of sink clustering
(``-sink_clustering_levels 2``) built exactly P31's tree and was stopped before its probe.

Every trial that changed the gated trees inside the FIFO made them worse on the global route,
because the FIFO's 4,096 entry flops and their read multiplexers fill its area, and any clock net
there is routed around them. What is left is to change what the trees have to reach: the FIFO's
placement density, or the entries' gates.

Third set of trials
-------------------

Two more trials (2026-12-22) changed what the trees have to reach. Neither is kept.

- P34 padded the FIFO's 4,422 cells by two sites a side (``set_placement_padding -instances``) ahead
  of global placement and again ahead of legalization. Its placement stage gave exactly P15's
  figures (-2.6 ps, 54,243 cells, 9,023.3 um2), so global placement does not read that padding, and
  the run was stopped before its tree.
- P35 gave each entry four clock gates, one for each 64-bit slice, in an uncommitted copy of the
  RTL, and ran the partition from synthesis to the tree stage and the same global route probe. Each
  slice's 1,024 flops lie in one part of the FIFO, so each gated tree has less to span. On the probe
  the flops' mean was 402.7 ps, the latest entry 613.9 ps and 336 flops lay over the mean plus 50 ps,
  with setup and hold at -110.6 and -155.1 ps (P26: 375.8, 487.5, 300, -37.9 and -70.6 ps). The
  latest entry's clock passes a gate, ``u_replay_fifo.g_entry[7].g_slice[3].u_gate.u_icg``, that
  takes 172.3 ps behind a balancing buffer which drives 34 fF of gate inputs, and then a slice tree
  whose leaf net still leaves 164.4 ps of slew at the flop. The tree stage also left a scheduled pin
  29.9 ps off its target, against 8 ps. More gates gave the tree builder more sinks with their own
  delay to balance, and did not shorten the routed leaf nets inside the packed FIFO.
