Runs
====

One row a run of a stage that decided something. WNS and TNS are setup at SS with OCV and
uncertainty, hold is at FF; before the clock tree the clocks are ideal with the SRAM latency plan.
Figures that rest on the SRAMs' typical-only Liberty are estimates. Overflow and DRC count are blank
where the stage reached has none yet. The records named in the last column give the cause and fix.

.. list-table::
   :header-rows: 1
   :widths: 8 9 10 8 9 8 7 6 9 26

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Note, record
   * - P1
     - llr_port
     - placement
     - -121.2
     - -14,780
     - -9.3
     -
     -
     - 8,954
     - RTL of 7356604, no setup repair, 65.3% utilization;
       record "Partition placement: setup repair and RTL paths"
   * - P3
     - llr_port
     - placement
     - -2.3
     - -7.4
     - -1.9
     -
     -
     - 9,087
     - setup repair and port buffers in the flow, 65.9%
   * - P5
     - llr_port
     - placement
     - +0.5
     - 0
     - -3.2
     -
     -
     - 9,457
     - RTL with the first timing fixes, 66.8%, SLVT 3.5%; abstract written
   * - T2
     - llr_top
     - placement
     - -49.3
     - -148.3
     -
     -
     -
     - 7,606
     - partition abstract of P3; only ``mac{n}_tx_tready`` into the partitions fails
   * - T3
     - llr_top
     - placement
     - -186.7
     - -2,268
     -
     -
     -
     - 7,143
     - partition abstract of P5; configuration decoder response path, about 20 levels
   * - P6
     - llr_port
     - placement
     - -1.6
     - -1.6
     - -1.4
     -
     -
     - 9,009
     - RTL of ff086fc less the last two fixes, chains stitched, ABC at -D 880; 53.9% starting and
       62.9% placed utilization, SLVT 4.1%; flow of 0e4e794
   * - T4
     - llr_top
     - placement
     - +54.7 (functional)
     - -1,051
     -
     -
     -
     - 7,610
     - pipelined configuration decoder (6186e05), partition abstract of P6, flow of 60ac745; the
       16 failing endpoints are scan shift paths timed at 1 GHz because the flow leaves scan_en free
   * - P7
     - llr_port
     - placement
     - -1.8
     - -2.9
     - +0.1
     -
     -
     - 9,022
     - RTL of b24ed19, chains started at their pins; 53.9% starting and 62.7% placed utilization,
       SLVT 3.8%; flow of e429469
   * - T5
     - llr_top
     - placement
     - +75.0
     - 0
     -
     -
     -
     - 7,585
     - flow of e429469 (chains start at their pins, partition scan pins beside each partition),
       partition abstract of P6; func view with ``scan_en`` at 0 gives the same figure
   * - T6
     - llr_top
     - placement
     - +63.2
     - 0
     -
     -
     -
     - 7,579
     - partition abstract of P8's clock tree database; detailed placement reach doubled (DPL-0036
       by the notch); flow of 50abc8a
   * - P8
     - llr_port
     - clock tree
     - +0.1
     - 0
     - +6.5
     -
     -
     - 9,752
     - SRAM clock pins within 12 ps of their offsets; skew 115 ps at SS; 8,808 hold buffers, 6.58%;
       flow of 50abc8a; record "Partition clock tree: schedule, skew and hold buffers"
   * - T7
     - llr_top
     - clock tree (stopped)
     -
     -
     -
     -
     -
     -
     - tree arrivals 865 to 1,214 ps; hold repair stopped at 15,005 buffers (RSZ-0060); record
       "Top clock tree: insertion, skew and the clock pins"
   * - T8
     - llr_top
     - clock tree (stopped)
     - -787.1
     -
     - -1,140.6
     -
     -
     -
     - two clock regions lined up at 612 and 620 ps; 24 hung pins unsettled; hold repair stopped at
       14,879 buffers (RSZ-0060); record "Top clock tree: insertion, skew and the clock pins"
   * - T9
     - llr_top
     - clock tree (stopped)
     - -787.1
     -
     - -1,140.6
     -
     -
     -
     - hung pins within 80 um of their taps settle; partition PCS clock pins 420 um from any PCS tap;
       hold repair stopped at 14,906 buffers; record "Top clock tree: insertion, skew and the clock pins"
   * - P9
     - llr_port
     - detailed route (stopped)
     - -50.6
     - -327.0
     - -76.3
     - 0, then 1
     - 13,426
     -
     - WNS, TNS and hold on global route parasitics; detailed route at 36,542, 13,935 and 13,426
       violations after three passes, stopped; record "Partition routing: congestion, hold and the
       first detailed route"
   * - B1
     - llr_top
     - testbench
     -
     -
     -
     -
     -
     -
     - 11 of 12 runs, port_beats_pct 99.81; record "Workload throughput below 100% under loss"
   * - B4
     - llr_top
     - testbench
     -
     -
     -
     -
     -
     -
     - ff086fc: 12 of 12 runs, port_beats_pct 100.00, nack_to_mac_cycles 14
   * - B5
     - llr_top
     - testbench and mutants
     -
     -
     -
     -
     -
     -
     - 7fe82d9: 12 of 12 runs, mutants 26 of 30 over all modules and 17 of 20 in control logic
   * - P10
     - llr_port
     - detailed route (stopped)
     -
     -
     -
     -
     - 13,426
     -
     - flow of 41b559f; P9's global route routed again with DRC reports: same counts, 11,144 at 70% of
       the fourth pass; 7,158 markers in the right edge's two corners; record "Partition routing:
       congestion, hold and the first detailed route"
   * - P11
     - llr_port
     - global route (stopped)
     - -0.4
     - -0.7
     - +5.8
     - 15
     -
     - 9,023
     - uncommitted trial of bb604c7, routability alone: the upper right corner still overflows (M2 12,
       M4 3), and the incremental route after repair stops (GRT-0232); 9,143 hold buffers after the tree
   * - T10
     - llr_top
     - clock tree (stopped)
     - -758.4
     -
     - -765.6
     -
     -
     -
     - uncommitted trial of 6cf7dc4: PCS clock pins of the partitions on trunks of their own; core clock
       pins of the partitions still unbuffered; hold repair stopped at 14,910 buffers; record "Top clock
       tree: insertion, skew and the clock pins"
   * - T12
     - llr_top
     - clock tree
     - -13.9
     - -33.7
     - -56.8
     -
     -
     -
     - uncommitted trial of 6cf7dc4: every partition clock pin on a trunk; lower row of banks 166 to 189
       ps late; 4,265 hold buffers
   * - T14
     - llr_top
     - clock tree
     - -2.2
     - -2.2
     - -69.2
     -
     -
     -
     - flow of 6cf7dc4: banks on trunks too, pads settled by rounds: every scheduled pin within 10 ps;
       core clock insertion 785 ps mean, 851 ps latest; 5,471 hold buffers; 436 slew misses
   * - P12
     - llr_port
     - placement (stopped)
     -
     -
     -
     -
     -
     -
     - uncommitted trial of bb604c7: corner blockages over the row ends' fixed cells: legalization check
       failed (DPL-0004, 141 cells)
   * - P13
     - llr_port
     - detailed route (stopped)
     - -37.9
     - -224.6
     - -65.1
     - 0
     - 1,165
     - 9,023
     - flow of bb604c7: routability-driven placement and corner blockages; no overflow before or after
       repair; WNS, TNS and hold on global route parasitics; detailed route at 36,077, 11,301, 9,571,
       then 3,086 down to 1,165 after nine passes, stopped; record "Partition routing: congestion, hold
       and the first detailed route"
   * - T15
     - llr_top
     - global route (stopped)
     -
     -
     -
     - 291
     -
     -
     - flow of 6cf7dc4 on T14's tree; repair after it stopped by hand; overflow at the right edges of
       partitions 1 to 3, 197 edges on M6; record "Top clock tree: insertion, skew and the clock pins"
   * - P14
     - llr_port
     - detailed route (stopped)
     -
     -
     -
     - 0
     - 32
     - 9,023
     - flow of 18f7f98: P13's tree and global route, same counts for nine passes, then 865 down to 32
       after 27 passes (3 h 38 min on twelve threads); stopped by a kill command meant for another run,
       no database; record "Partition routing: congestion, hold and the first detailed route"
   * - T16
     - llr_top
     - clock tree
     - 0.4
     - 0.0
     - -51.2
     -
     -
     - 7,595
     - flow of 5ab1293 on P14's tree abstract: PCS registers by their pins, test_mode buffered; core
       clock flops at 784.0 ps mean; 6,030 hold buffers (5.79%); 435 slew misses, none on test_mode
       or the PCS ports; record "Top clock tree: insertion, skew and the clock pins"
   * - T16
     - llr_top
     - global route
     - -95.2
     - -1,723.5
     - -153.1
     - 178
     -
     - 7,595
     - same run, the route stage again with no repair after it (the first try sat in repair, as T15
       had for two hours, and was stopped once a stack sample showed the cause); figures on global
       route parasitics; 902 slew misses
   * - T16
     - llr_top
     - detailed route (stopped)
     -
     -
     -
     - 178
     - 23,545
     - 7,595
     - same run: 23,545 violations after the first pass (74 min on eight threads, 33.0 GB), stopped at
       the start of the second at the end of the session, no database
   * - T17
     - llr_top
     - clock tree
     - 0.4
     - 0.0
     - 3.9
     -
     -
     -
     - uncommitted trial on the flow of f542b7f: core clock port in the column's middle channel, banks
       on the band's tree, clock nets on M6 and M7; flops at 633.8 ps mean, banks up to 161.5 ps late;
       record "Top clock: the core clock port in the column's middle channel"
   * - T18
     - llr_top
     - global route
     - -227.8
     - -3,284.2
     - -91.2
     - 529
     -
     -
     - same trial with the banks on trunks from the band's root and trunk buffers every 120 um; after
       the tree 0.4 / 8.6 ps, flops at 663.0 ps mean, 2,146 hold buffers (2.15%); partition 0's clock
       pin 164 ps late against the band on global route parasitics
   * - T19
     - llr_top
     - global route
     - -268.4
     - -2,188.1
     - -121.6
     - 346
     -
     -
     - same trial with the clock nets on all layers and trunk buffers every 60 um; after the tree
       0.5 / -14.1 ps, flops at 733.8 ps mean, banks up to 86.7 ps late; the flow was set back to T16's
       scripts
   * - P15
     - llr_port
     - detailed route
     -
     -
     -
     - 0
     - 15
     - 9,863
     - flow of f542b7f on P13's global route: P14's counts for 27 passes, then 28, 28, 15 and 15 after
       30 passes (3 h 21 min on twelve threads, 23.9 GB); record "Partition: routed database, GDS and
       the first whole signoff run"
   * - P15
     - llr_port
     - signoff
     - -84.1
     - -1,806
     - -64.1
     - 0
     - 15
     - 9,863
     - same run: final database, GDS and whole signoff run on the flow and configuration of 285d3e2,
       without repair (the ECO's hold repair stalled inside the incremental route); SS setup in func,
       FF hold; slew 519 pins over 200 ps; IR 0.54% on VDD
   * - P16
     - llr_port
     - ECO repair (legalization failed)
     - -84.1
     -
     - -62.5
     - 0
     - 15
     - 9,863
     - flow of f7c159b with the SPEF read for each corner and placement estimates for the changed
       nets, on P15's routed database (figures before repair, as signoff's); hold at 10 ps margin
       added 3,382 buffers (2.3% of area), and five cells found no site (DPL-0036); record
       "Partition: extracted timing at every corner and the repair on the routed database"
   * - P17
     - llr_port
     - ECO incremental global route (stopped)
     -
     -
     -
     -
     -
     -
     - hold at 5 ps margin, 2,189 buffers; a full legalization took 10,714 nets' wires, and the
       incremental route sat over 25 minutes in maze routing
   * - P18
     - llr_port
     - ECO detailed route (stopped)
     - +10.1
     -
     - +5.0
     -
     - 8,761
     -
     - flow of c7ce9d8: repair to +10.1 ps setup and 5 ps hold on its estimates, 1,946 nets routed
       again; the detailed route had 22,733 and 8,761 markers after two passes, as far from clean as
       the first route, and was stopped
   * - P19
     - llr_port
     - ECO detailed route (stopped)
     - +10.1
     -
     - +5.0
     -
     - 8,583
     -
     - P18 with the guides of untouched nets cleared: 23,453 and 8,583 markers after two passes, no
       change; stopped in the third pass
   * - P20
     - llr_port
     - global route (stopped)
     - -141.7
     - -5,733.3
     - +3.0
     - 0
     -
     - 9,944
     - flow of d3df06f on P15's tree: hold repaired on the global route too (1,980 buffers, 7.90% hold
       buffer area); from -105.7 ps before repair to -141.7 ps after, through chains of hold buffers
       on the store link; stopped before its detailed route
   * - P21
     - llr_port
     - global route
     - -133.3
     -
     - -44.2
     -
     -
     -
     - uncommitted trial on P15's tree: clock nets on M4 and M5 alone; latest replay FIFO entry at
       466.5 ps against 490.5 ps with M2 to M5 (P15's tree routed the same way: -105.7 / -65.5 ps)
   * - P22
     - llr_port
     - global route
     - -38.7
     -
     - -91.1
     -
     -
     -
     - uncommitted trial: tree built for M3's clock wire resistance; flops at 381.2 ps mean, latest
       entry 521.4 ps, 280 flops over the mean plus 50 ps (P15's tree: 303); not kept
   * - T20
     - llr_top
     - clock tree
     - -7.3
     -
     - -45.2
     -
     -
     - 7,713
     - flow of f7c159b (T16's scripts) on P15's final abstract; core clock flops at 781.3 ps mean,
       scheduled pins within 11.2 ps, 5,539 hold buffers; record "Top: the global route on the
       partition's final abstract, and its repair"
   * - T20
     - llr_top
     - global route
     - -165.3
     - -2,509.7
     - -131.9
     - 291
     -
     - 7,713
     - same run, no repair on the global route; 197 of the overflowing edges on M6, at the partitions'
       right edges; 991 slew misses
   * - T21
     - llr_top
     - global route
     - -166.5
     - -1,805.0
     - -131.9
     - 291
     -
     -
     - T20's tree, one round of repair on the route's SPEF over placement estimates (520 buffers,
       20 removed); the repair ended at -19.5 ps on its own estimates
   * - T22
     - llr_top
     - global route
     - -140.6
     - -1,642.5
     - -131.9
     - 291
     -
     -
     - T21 with the buffers kept
   * - T23
     - llr_top
     - global route
     - -141.4
     - -706.8
     - -131.9
     - 291
     -
     - 7,838
     - flow of d3df06f: three rounds; 340 slew misses; hold buffers 7,352 (6.84%), SLVT 1.56%; worst
       path across one link wire routed about 330 um for 130 um
   * - T24
     - llr_top
     - detailed route, first pass
     -
     -
     -
     - 291
     - 25,836
     - 7,838
     - T23's global route database, twelve threads, limit of eight passes: first pass 54 min, stopped
       in the second; record "Top: the first detailed route, GDS and whole signoff run"
   * - T25
     - llr_top
     - final, GDS, signoff
     - -238.9
     - -20,038.9
     - -177.4
     - 291
     - 5,683
     - 7,838
     - flow of 2dcbadf, thirteen threads, three passes in 2 h 2 min; no repair on the routed database;
       955 slew misses on its extraction; GDS checked; first whole signoff run of the top: SIGNOFF
       FAIL, 21 checks passed
   * - P25
     - llr_port
     - global route probe
     - -102.1
     -
     - -190.5
     -
     -
     -
     - P15's placement, each clock gate cloned for every 32 nearby flops; latest replay FIFO entry
       580.7 ps against 490.5 ps (P15's tree); clones taken out; record "Partition clock: the replay
       FIFO's gated trees"
   * - P26
     - llr_port
     - global route probe
     - -37.9
     -
     - -70.6
     -
     -
     -
     - P15's placement, a tree buffer every 25 um of segment; latest entry 487.5 ps, 300 flops over
       the mean plus 50 ps (P15's tree: 303); kept in the flow (3012c91)
   * - P27
     - llr_port
     - global route probe
     - -53.2
     -
     - -85.3
     -
     -
     -
     - P26 and 99 buffers on clock nets over 40 um; 792 flops over the mean plus 50 ps; not kept
   * - P28
     - llr_port
     - global route probe
     - -80.6
     -
     - -49.1
     -
     -
     -
     - P26's tree with the clock nets above the leaves on M4 and M5; latest entry 476.4 ps, 359 flops over the mean plus 50 ps; not kept
   * - P29
     - llr_port
     - global route probe
     - -58.2
     -
     - -101.4
     -
     -
     -
     - P26 and a buffer at every branch point over 10 um (``-branching_point_buffers_distance``); mean 476.6 ps, latest 622.1 ps, 444 flops over; not kept
   * - P30
     - llr_port
     - global route probe
     - -61.9
     -
     - -236.8
     -
     -
     -
     - P31's tree with each FIFO gate's branch buffers replaced by four placed at the centers of its leaf quarters; latest 633.3 ps, 1,285 flops over (two halves: 718.3 ps, 1,085); not kept
   * - P31
     - llr_port
     - clock tree
     - 0.6
     - 0.0
     - 0.5
     -
     -
     -
     - the committed tree stage with every clock net marked as a clock; the same schedule and 8,648 hold buffers as P26
   * - P33
     - llr_port
     - global route probe
     - -128.8
     -
     - -99.2
     -
     -
     -
     - P31 with leaf clusters of 10 flops within 15 um; latest 524.9 ps, 339 flops over; not kept
   * - T26
     - llr_top
     - global route probe
     - -97.5
     -
     - -62.5
     -
     -
     -
     - T25's tree database routed globally without repair, clock nets above the leaves on M5 to M7; the PCS clock pins 16.5 to 56.3 ps late, against 55.5 to 151.7 ps on M2 to M7; record "Top: clock nets on the upper layers, and the channels kept free"
   * - T27
     - llr_top
     - global route
     - -210.0
     - -425.1
     - -65.7
     - 399
     -
     -
     - flow of e4d6381: clock networks marked as clock nets, clock nets on M5 to M7; 8,006 hold buffers at the tree stage; overflow at the channel ends; not routed
   * - T28
     - llr_top
     - final, GDS, signoff
     - -133.4
     - -9,100.2
     - -85.4
     - 0
     - 3,798
     - 7,743
     - flow of 926fac4: soft blockages over the channels between partitions; global route -34.6 ps after repair; three passes in 1 h 20 min; 504 slew misses; record "Top: clock nets on the upper layers, and the channels kept free"
   * - T29
     - llr_top
     - global route
     - -10.4
     - -25.1
     - -81.3
     - 0
     -
     -
     - T28 with a trunk buffer every 120 um: 282.2 ps of slew at u_port0/core_clk and 8,663 hold buffers; not kept
   * - T30
     - llr_top
     - clock tree
     - -6.5
     - -9.1
     - -48.1
     -
     -
     -
     - T28's tree stage with every clock net set do-not-touch ahead of its repair: the same result and the same three PCS trunk clones, the repair cloned nothing; not kept, stopped before its global route
   * - P34
     - llr_port
     - placement
     - -2.6
     - -2.6
     -
     -
     -
     - 9,023.3
     - P15's placement with the replay FIFO's cells padded by two sites a side: the same figures as P15, since global placement does not read the padding; stopped; record "Partition clock: the replay FIFO's gated trees"
   * - P35
     - llr_port
     - global route probe
     - -110.6
     -
     - -155.1
     -
     -
     -
     - uncommitted RTL with a clock gate for each 64-bit slice of each FIFO entry, from synthesis to the tree stage of the committed flow and the global route probe: latest entry 613.9 ps, 336 flops over the mean plus 50 ps; not kept; record "Partition clock: the replay FIFO's gated trees"
   * - T31
     - llr_top
     - detailed route (stopped)
     - -37.2
     - -195.7
     - -28.8
     - 0
     - 20,466
     -
     - flow of ec470f5 on P15's abstract: every switching port buffered, the roots' drivers held through the tree builder (0 clones), M5 to M8 stacks of 8 rows, PCS edge cells padded; figures of the global route after repair, and markers after the first pass; the machine was shut down in the second pass, so nothing was routed; record "Top: port buffers, the trunk clones, the grid's via stacks and a longer route"
   * - P36
     - llr_port
     - global route
     - -21.3
     - -858.2
     - -70.6
     - 0
     -
     -
     - flow of 364d9b7 from the RTL (the build cache was lost): placement identical to P15, tree 0.6 / 0.5 ps; record "Partition routed on the current flow, and the top's core clock entry"
   * - P36
     - llr_port
     - final, GDS
     - -55.2
     - -1,117.0
     - -81.7
     - 0
     - 7
     -
     - detailed route 30 passes in 2 h 19 min on twelve threads; the ECO's repair and route stopped on DRT-1231 at 15,732 markers, so the ECO no longer repairs the partition and the final database is the routed one; 969 slew misses on the flow's extraction; record "Partition routed on the current flow, and the top's core clock entry"
   * - T32
     - llr_top
     - global route
     - -41.3
     - -325.6
     - -44.4
     - 0
     -
     -
     - committed flow (364d9b7) on P36's early views from its global route; core clock flops at 773.0 ps mean at the tree stage; record "Partition routed on the current flow, and the top's core clock entry"
   * - T33
     - llr_top
     - global route
     - -2.6
     - -2.6
     - -57.5
     - 0
     -
     -
     - T32 with the core clock port in the middle of the column and a soft blockage at the notch's inner corner; flops at 715.4 ps, set by the channel region hung on the trunk's end; record "Partition routed on the current flow, and the top's core clock entry"
   * - T34
     - llr_top
     - global route
     - -16.6
     - -91.8
     - -22.3
     - 0
     -
     -
     - T33 with each region root hung on the nearest trunk stop; flops at 718.3 ps for a lead of 683.8 ps set by the far banks; kept; record "Partition routed on the current flow, and the top's core clock entry"
   * - P36
     - llr_port
     - signoff
     - -55.2
     -
     - -72.6
     - 0
     - 7
     - 9,788.0
     - same run: whole signoff run with --record, SIGNOFF OPEN, 22 passed; open routing, lvs (1 short), slack, clocks (port skew 103.3 ps), electrical (969 slew misses); hold buffers 6.44%, SLVT 3.48%, scan passes; record "Partition routed on the current flow, and the top's core clock entry"
   * - P37
     - llr_port
     - global route
     - -56.3
     - -1,290.8
     - -80.4
     - 0
     -
     -
     - flow of 0d10833 from the RTL: P36's placement, and 104 flops moved to a nearer leaf buffer of their tree at the tree stage (0.6 / -0.1 ps); clock pins over 60 ps of slew at SS 13 (P36: 54); record "Partition: flops moved to nearer leaves, the routed database's repair, and the top on P37"
   * - P37
     - llr_port
     - final, GDS
     - -100.2
     - -3,120.0
     - -87.0
     - 0
     - 2
     -
     - detailed route 30 passes in 3,460 s on twelve threads (faster machine); the ECO's repair (setup +10.5 ps, 2,702 hold buffers) left 44,761 markers after two route passes and was stopped, so the final database is the routed one; 950 slew misses on the flow's extraction; same record
   * - P37
     - llr_port
     - signoff
     - -100.2
     -
     - -77.7
     - 0
     - 2
     - 9,788.6
     - same run: whole signoff run with --record, SIGNOFF OPEN, 23 passed (LVS clean); open routing (2 shorts), slack, clocks (port skew 122.2 ps, clock slew 89.5 ps), electrical (950 slew misses); hold buffers 6.44%, SLVT 3.48%, scan passes; flat timing -100.2 / -78.2 ps, clock tree skew 172.7 ps at SS; same record
   * - T35
     - llr_top
     - final, GDS
     - -76.0
     - -1,972.6
     - -75.1
     - 0
     - 27
     -
     - flow of 5f0d18a on P37's final views (first route of the T31 to T34 changes): tree stage -9.3 / -11.7 ps, global route -60.4 / -381.6 / -13.1 ps; detailed route six passes in 2,635 s on thirteen threads, 27 markers (T28: 3,798 after three); figures on the flow's extraction, 521 slew misses; record "Partition: flops moved to nearer leaves, the routed database's repair, and the top on P37"
   * - T35
     - llr_top
     - signoff
     - -76.0
     -
     - -78.9
     - 0
     - 27
     - 7,688.8
     - whole signoff run with --record, SIGNOFF FAIL, 22 passed, electrical failed only on two emptied pending rows removed after the start; repeated whole with --record after their removal (3,157 s): SIGNOFF OPEN, 22 passed, the same figures; DRC M4.W.3 alone (158), 27 route markers; slew 521 misses, 6 shorts, PCS clocks' port skew 77.6 ps, clock slew 139.8 ps, IR 1.75%; hold buffers 2.95%, SLVT 1.40%, scan and four-state simulation pass; flat timing -112.7 / -71.8 ps, core clock 646.3 ps mean, 213.7 ps skew; same record
   * - P37t
     - llr_port
     - global route
     - -98.0
     - -3,584.0
     - -137.1
     - 0
     -
     -
     - trial on P37's placement, not kept: the gated trees' long branch nets split into groups of four leaf buffers (123 buffers) and the clock gates moved to earlier taps; with the clock nets on M4 and M5 as well, -105.4 / -3,593.5 / -101.1 ps; record "Partition: clock nets on M4 and M5, a one-hot head select, and setup repair on the routed database"
   * - P38
     - llr_port
     - global route
     - -124.4
     - -6,007.4
     - -104.9
     - 6,489
     -
     - 8,916.9
     - one-hot copies of the replay FIFO's read pointer, one for each 32-bit slice of the head word (128 flops, 49,566 synthesized cells against 51,948), clocks on M4 and M5: the global route overflowed on M2 and M4 (47.8% in use against 40.9%); stopped, the RTL change reverted; same record
   * - P39
     - llr_port
     - global route
     - -85.9
     - -2,762.6
     - -54.0
     - 0
     -
     -
     - flow of a5671c5 (60fe98e to the route) from the frozen RTL: P37's placement and tree (0.6 / -0.1 ps), clock nets above the leaves on M4 and M5; same record
   * - P39
     - llr_port
     - final, GDS
     - -115.0
     - -3,606.2
     - -62.6
     - 0
     - 9
     -
     - detailed route 30 passes in 3,767 s on twelve threads, 9 markers, 8 of them at the odd index macro's upper right corner; the ECO's setup and slew repair (+10.2 ps on its estimates, 101 nets) stopped in its route on a scan enable pin without an access point (DRT-1231) and was left off, so the final database is the routed one; 958 slew misses on the flow's extraction; same record
   * - P39
     - llr_port
     - signoff
     - -115.0
     -
     - -62.6
     - 0
     - 9
     - 9,790.2
     - same run: whole signoff run with --record, SIGNOFF OPEN, 23 passed (LVS and DRC clean); open routing (9 markers), slack (hold -47.6 ps at SS, 276 endpoints), clocks (port skew 95.2 ps, clock slew 91.3 ps), electrical (958 slew misses); hold buffers 6.44%, SLVT 3.47%, scan passes; flat timing -115.0 / -62.6 ps, clock tree skew 146.3 ps at SS, insertion 331.3 ps mean and 426.5 ps latest, offsets within 7.1 ps; same record
   * - T36
     - llr_top
     - global route
     - -82.8
     - -653.8
     - -10.7
     - 0
     -
     -
     - flow of 0beb243 on P39's final views: tree stage -15.2 / -54.6 / -11.3 ps, worst offset error -20.7 ps on the tree stage's estimates; worst sw0_rx_tready into u_port0; not routed; record "Partition: clock nets on M4 and M5, a one-hot head select, and setup repair on the routed database"
   * - T37
     - llr_top
     - final, GDS
     - -73.3
     -
     - -75.8
     - 0
     - 21
     -
     - flow of 498b967: T36's global route on P39 routed to pass 8 in 3,090 s on thirteen threads, 21 markers (18,863 after the first pass), 4 of them shorts at x 277 um, y 205 to 206 um beside the notch; not repaired; record "Partition: a pointer copy for each slice of the head word, hold repair before and after routing, and the top on P39"
   * - T37
     - llr_top
     - signoff
     - -73.3
     -
     - -80.3
     - 0
     - 21
     - 7,708.9
     - same run: whole signoff run with --record, SIGNOFF OPEN, 22 passed; open routing (its rule tile 13-1 killed for memory; run again on its own, 7 of 10 items fail), DRC (M4.W.3, 158), LVS (3 shorts, the n-well item), slack (hold -80.3 ps at FF on scan_in[8] into u_port0), clocks (pcs_clk1 port skew 132.7 ps, clock slew 125.0 ps), electrical (564 slew misses), levels; hold buffers 3.14%, SLVT 1.44%, scan passes on 44 chains; flat timing -114.3 ps setup (2,223 endpoints), hold -46.5 ps at slow and -65.7 ps at fast; core_clk insertion 641.6 ps mean, 801.0 ps latest, skew 165.0 ps; same record
   * - P40
     - llr_port
     - global route
     - -21.0
     - -598.5
     - -61.5
     - 0
     -
     - 9,044.7
     - flow of 6bc69c2 with the RTL of b95a212: a copy of the read pointer for each 32-bit slice of the head word (32 flops, 52,075 synthesized cells); placement -3.5 / -13.0 / -1.4 ps, tree -0.2 / -0.2 / -13.8 ps; worst st_rd_data_valid into entry 2's clock gate; same record
   * - P41g
     - llr_port
     - global route
     - -127.9
     - -1,194.3
     - -107.1
     - 0
     -
     -
     - trial on P40's tree database: hold repaired in the global route's first round with 15 ps to spare (2,782 hold buffers for 6,251 endpoints), a second round for setup; both rounds' legalization failed on replay FIFO entry registers (DPL-0036) and the wider search moved cells far; not kept; same record
   * - P40
     - llr_port
     - final, GDS
     - -53.0
     - -267.6
     - -62.3
     - 0
     - 6
     -
     - detailed route 30 passes in 3,539 s on twelve threads (a first attempt was killed for memory in pass 17, with the same counts up to there), 6 markers, all at the odd index macro's upper right corner; not repaired; 819 slew misses on the flow's extraction; same record
   * - P41
     - llr_port
     - ECO route
     -
     -
     -
     -
     - 812
     -
     - ECO of P40's routed database with hold, setup and slew repair (1,628 hold buffers, 79 buffers, 40 resized cells), every net routed again from the guides: 34,118 markers after the first pass and 812 after the tenth (P40: 29,156 and 113), stopped; the repair stays off; same record
   * - P40
     - llr_port
     - signoff
     - -57.2
     -
     - -62.3
     - 0
     - 6
     - 9,728.7
     - same run: whole signoff run with --record, SIGNOFF OPEN, 23 passed (LVS and DRC clean); open routing (6 markers), slack (setup -57.2 ps, 42 endpoints; hold -62.6 ps at TT), clocks (port skew 83.8 ps, clock slew 89.8 ps), electrical (819 slew misses); hold buffers 5.74%, SLVT 3.61%, scan passes on 9 chains; flat timing -57.2 / -62.3 ps; clock tree skew 129.1 ps at SS and 93.9 ps at FF, insertion 351.3 ps mean and 435.1 ps latest, offsets within 15.5 ps; same record
   * - T38
     - llr_top
     - global route
     - -72.7
     - -640.6
     - -18.3
     - 0
     -
     -
     - flow of 498b967 on P40's final views (floorplan 393.120 x 765.180 um with the wider partition): tree stage -29.7 / -161.1 / -3.0 ps; record "Partition: a pointer copy for each slice of the head word, hold repair before and after routing, and the top on P39"
   * - T38
     - llr_top
     - final, GDS
     - -116.5
     - -4,657.1
     - -68.0
     - 0
     - 0
     -
     - same run: detailed route to pass 8 in 3,397 s on thirteen threads, no marker left (19,172 after the first pass); not repaired; worst g_port[1].u_bank_ctrl.bank_wdata[14] into bank 2's wd_in[14] through eight placement buffers; 495 slew misses on the flow's extraction; not signed off; same record
   * - T38
     - llr_top
     - signoff
     - -116.5
     -
     - -68.7
     - 0
     - 0
     - 7,686.1
     - same run: whole signoff run with --record, SIGNOFF FAIL, 21 passed; routing and the LVS shorts pass; failed gatesim (the pointer-copy assertion, 0 of 24; 24 of 24 with the assertion that waits for a reset, gatesim alone), and the two pending rows that nothing fails under; open DRC (M4.W.3, 160), slack (setup 224 endpoints; hold -49.8 ps at TT, -40.3 ps at SS), clocks (pcs_clk1 port skew 92.6 ps, clock slew 132.6 ps), electrical (495 slew misses), levels; hold buffers 2.77%, SLVT 1.39%, scan passes on 44 chains; flat timing -116.5 ps setup (1,207 endpoints), hold -59.7 ps at slow and -63.7 ps at fast; core_clk insertion 641.8 ps mean, 789.5 ps latest, skew 150.2 ps; record "Top: the bank write registers in their channel, a repair of the routed top, and two partition tree trials"
   * - P42
     - llr_port
     - global route
     - -75.0
     - -1,105.8
     - -49.9
     - 118
     -
     - 9,061.8
     - trial, RTL with a clock gate for each 32-bit slice of a replay FIFO entry (128 gates in place of 16, 52,205 synthesized cells); tree 0.0 / 0.0 / -4.7 ps; core_clk at the flops 405.4 ps mean and 504.3 ps latest on the global route (P40: 382.1 and 473.4), the FIFO entries 367.4 to 484.0 ps; worst u_replay_fifo.read_ptr_q[0] into mac_tx_tkeep[28]; the detailed route started on the overflow and was stopped after five passes (36,833, 12,456, 11,816, 6,019, 5,069 markers; P40: 29,156 to 261); RTL not kept; same record
   * - P43
     - llr_port
     - global route
     - -33.2
     - -764.6
     - -57.8
     - 38
     -
     -
     - trial on P40's placement: the tree builder's buffers at branch points of branches over 30 um (-branching_point_buffers_distance); 5,148 hold buffers at the tree stage (P40: 7,654); core_clk at the flops 448.8 ps mean and 536.0 ps latest on the global route (P40: 382.1 and 473.4), the FIFO entries 426.5 to 536.0 ps; not kept; same record
   * - T39
     - llr_top
     - global route
     - -52.2
     - -366.7
     - -9.9
     - 0
     -
     - 8,151.5
     - flow of 83472a0 on P40's final views: each bank write data register held at the mean of its four bank pins through global placement (2,048 cells, registers and their inverters); placement 83.1 ps (T38: 55.9), tree stage -26.5 / -80.1 / -7.9 ps (T38: -29.7 / -161.1 / -3.0); worst sw1_rx_tready into u_port1, no bank write path among the worst; same record
   * - T39
     - llr_top
     - final, GDS
     - -67.9
     - -981.9
     - -51.0
     - 0
     - 6
     -
     - same run: detailed route to pass 8 in 3,122 s on thirteen threads, 6 markers (18,412 after the first pass), all at x 278 um, y 206 to 207 um beside the notch's inner corner (PCS 0 transmit data against VDD, one M2 short); worst u_port0 into g_port[0].u_write_link.middle_data[82]; 738 slew misses on the flow's extraction; the ECO stage's repair (flow of c961158) inserted 551 buffers for 538 slew misses and stopped at its setup repair's first move with GRT-0703, and is off again (71ad0d4), so the routed database stands; same record
   * - T39
     - llr_top
     - signoff
     - -67.9
     -
     - -51.5
     - 0
     - 6
     - 7,805.9
     - same run: whole signoff run with --record (2,728 s on eight jobs), SIGNOFF FAIL, 21 passed, gatesim 24 of 24 with the assertion that waits for a reset; failed routing (7 of 10 items on the 6 markers), LVS (1 short, the n-well item) and the gatesim pending row; open DRC (M4.W.3, 158; M4.S.1, 2 at the marker), slack (40 setup endpoints; hold -24.9 ps at TT, -16.5 ps at SS), clocks (pcs_clk0 port skew 154.3 ps, clock slew 154.9 ps), electrical (738 slew misses), levels; hold buffers 2.34%, SLVT 1.45%, scan passes on 44 chains; flat timing -91.0 ps setup (591 endpoints), hold -59.7 ps at slow and -63.6 ps at fast; core_clk insertion 635.8 ps mean, 788.9 ps latest, skew 163.1 ps; same record
   * - P44
     - llr_port
     - global route
     - -177.2
     - -6,563.3
     - -58.2
     - 23
     -
     -
     - rebuild on a new machine of the RTL and flow of f63a38b (the landed state), to the global route only: tree stage 0.5 / 0.0 / 4.7 ps with 9,195 hold buffers; repair began at -418.7 ps; worst u_replay_fifo.read_ptr_q[0] into st_wr_addr[1]; the replay FIFO's clocks 24.1 ps later on average and up to 97.2 ps later on the global route than on the tree stage's estimate (other flops 11.3 and 62.1 ps); record "Partition: four RTL faults mended, the crossing exceptions narrowed, and the gated FIFO clocks on the global route"
   * - P45
     - llr_port
     - global route
     -
     -
     -
     -
     -
     -
     - trial on P44's placement: each clock net over 60 um with only buffer loads cut into groups with a BUFx4 each (74 buffers); 10,389 hold buffers at the tree stage; repair began at -191.7 ps; FIFO entries' latest clocks 489.8 to 533.9 ps on the global route against 397.8 to 425.1 ps estimated; final figures not read; not kept; same record
   * - P46
     - llr_port
     - detailed route, stopped
     - -22.5
     - -1,086.4
     - -36.0
     - 298
     - 7,435
     -
     - the mended RTL (c1d7558), flow of the same commit; core 127.278 um; placement -2.2 / -15.6 / -0.4 ps, tree -2.2 / -5.3 / 2.8 ps with 9,026 hold buffers; figures of the global route; overflow on M2 and M4 at x = 100 to 128, y = 90 to 128 um; detailed route 37,347, 13,966, 13,087, 8,320, 7,666 and 7,435 markers in six passes, stopped; same record
   * - P47
     - llr_port
     - global route
     -
     -
     -
     - 1,925
     -
     -
     - trial: target density 0.65; placement -3.7 / -41.9 / -1.0 ps, tree -0.1 / -0.2 / 5.7 ps with 9,401 hold buffers; repair began at -33.5 ps; overflow in the same region; not kept; same record
   * - P48
     - llr_port
     - global route
     -
     -
     -
     - 2,859
     -
     -
     - trial: upper corner blockage 20 by 38 um laid row by row between the tap cells; placement -3.8 / -18.7 / -1.8 ps; overflow moved round the bitmap macro (x = 70 to 90 um); not kept; same record
   * - P49
     - llr_port
     - global route
     - -23.0
     - -1,025.3
     - -58.2
     - 1,409
     -
     -
     - trial: upper corner blockage 14 by 38 um; placement -3.1 / -21.5 / -0.4 ps, tree -0.6 / -1.8 / 7.2 ps with 7,341 hold buffers; repair began at -43.7 ps; overflow round the bitmap macro; not kept; same record
   * - P50
     - llr_port
     - detailed route, stopped
     - -19.8
     - -1,161.0
     - -47.2
     - 99
     - 4,776
     -
     - trial on the mended RTL with the configuration command registered beside the sw_tx pins before the decoder port (one cycle more; top bench 19 of 19, partition bench 16 of 16, coverage and mutants pass); placement -4.5 / -28.2 / -2.5 ps, tree -1.0 / -1.4 / 4.7 ps with 9,572 hold buffers; figures of the global route; the request registers stayed at the upper right (y = 123.9 um); overflow on M2 (64) and M4 (35) in the same region; detailed route 34,486, 11,468, 10,560, 5,697 and 4,776 markers in five passes, stopped; RTL not kept; record "Partition: four RTL faults mended, the crossing exceptions narrowed, and the gated FIFO clocks on the global route"
   * - P51
     - llr_port
     - global route
     -
     -
     -
     - 465
     -
     -
     - trial: the ``cfg_*`` pins moved to the left part of the upper edge (3% to 34%), the test pins to 37% to 43%; placement -3.2 / -21.5 / -1.6 ps, tree -0.3 / -0.3 / -8.9 ps with 9,885 hold buffers; overflow on M2 (275) and M4 (168), all at x = 110 to 128 um beside the ``mac_rx_*`` pins; not kept; record "Partition: hold buffers crowd the MAC receive pins, and the kit's hold cells relieve them"
   * - P52
     - llr_port
     - global route
     -
     -
     -
     - 164
     -
     -
     - trial: the ``cfg_*`` pins at 47% to 75% of the upper edge; placement -3.4 / -20.8 / -0.4 ps, tree -0.1 / -0.1 / -0.3 ps with 9,944 hold buffers; overflow at x = 120 to 128 um beside the ``mac_rx_*`` pins; timing figures not read; not kept; same record
   * - P53
     - llr_port
     - clock tree, failed
     -
     -
     -
     -
     -
     -
     - trial: P51's pins and a target density of 0.75; placement -4.0 / -9.7 / -0.2 ps; legalization after the tree stage's hold repair failed on replay FIFO entry registers (DPL-0036); not kept; same record
   * - P54
     - llr_port
     - signoff
     - -20.9
     - -349.2
     - -27.9
     - 0
     - 1
     - 9,983.8
     - the mended RTL (synthesis identical to c1d7558's) and the flow of e1690f6: P46's placement, the tree stage's hold repair with the kit's hold buffers (5,900 ``HB4xp67``; tree -2.9 / -13.6 / 8.6 ps), global route -21.8 / -996.5 / -15.8 ps with no overflow, detailed route 27,634, 5,352, 4,034, 505, 173 and 81 markers in the first six passes and 1 after 30 (49 min); figures of signoff's whole run, SIGNOFF FAIL with 21 checks passed: setup 76 endpoints at SS, hold -24.0 ps at TT and -25.0 ps at FF, 356 slew misses at SS, the bitmap's read clock 27.5 ps off its plan, rtl and mutants fail (see the pending list); record "Partition: hold buffers crowd the MAC receive pins, and the kit's hold cells relieve them"
   * - P55
     - llr_port
     - global route
     - -18.9
     - -949.1
     - -9.4
     - 0
     -
     -
     - trial on P52's placement with the kit's hold buffers in the tree stage's repair: 5,788 ``HB4xp67``, tree -0.2 / -0.4 / 8.8 ps; not kept, because P54 needs no pin change; same record
   * - P56
     - llr_port
     - placement, stopped
     -
     -
     -
     -
     -
     -
     - trial: P55 with the ``mac_rx_*`` pins over 1% to 40% of the right edge; stopped before the tree once P54 and P55 had no overflow; same record
   * - T40
     - llr_top
     - signoff
     - -60.5
     - -309.4
     - -74.1
     - 0
     - 5
     - 7,836.1
     - the top on P54 with the flow of e1690f6 (the tree stage's hold repair on the kit's hold buffers at this level too); tree -14.1 / -51.4 / -16.6 ps, global route -39.9 / -375.7 / -49.3 ps with no overflow, detailed route 20,028 to 5 markers in 8 passes (51 min); figures of signoff's whole run, SIGNOFF FAIL with 22 checks passed (lvs on the n-well 'tool:' row and a stale row, record on hold); flat across both levels -82.3 / -20.5 ps at slow, -54.8 ps hold at fast; record "Top: laid out and signed off on the partition with the kit's hold cells"
   * - P57
     - llr_port
     - signoff
     - -29.6
     - -750.2
     - -81.5
     - 6
     - 193
     - 11,012.4
     - the RTL with the replay queue that judges a NACK word's numbers at once (9575cbc), memory bits under their RTL names (7ac460d), the clock schedule's timed tries (96d5e1b): 61,669 cells synthesized, core 134.2 um a side; tree -0.7 / -1.1 / 9.7 ps with the scheduled pins within 4.2 ps, global route -22.0 / -1,604.6 ps, detailed route 37,324 to 193 markers in 31 passes (2 h 17 min), all above the odd index macro's upper right corner, with 23 LVS shorts there; figures of signoff's whole run, SIGNOFF FAIL with 19 checks passed; record "Both levels on the mended replay queue: the partition's index macro corner and the top's clock trunks"
   * - T41
     - llr_top
     - signoff (without routing and DRC checks)
     - -89.2
     - -5,061
     - -22.8
     - 0
     - 2
     - 7,949.2
     - the top on P57 with clock nets above the leaves on M6 and M7, trunk stops every 50 um, clock wires over 60 um buffered and late PCS flops hung on the pin trunks (2f1ec32); tree -46.2 / -457.8 / -22.5 ps, global route -66.3 / -812.1 / -12.5 ps, detailed route 18,477 to 2 markers in 9 passes (64 min); ECO repair (699 slew, 2 setup and 124 hold buffers) stopped at 18,523 markers in its route's first pass, repair off again; signoff without the routing and DRC checks; flat -100.7 / -80.7 / -81.5 ps; same record
   * - P58
     - llr_port
     - signoff
     - -80.7
     - -3,837
     - -3.4
     - 7
     - 2
     - 11,152.7
     - P57's RTL and synthesis with a 4 um band free of cells beyond each macro's inner edge, clock wires over 40 um buffered after the tree builder, two repair rounds on the global route with 25% slew and 20% capacitance margins and hold repaired in the last (c6343d2, b6c9f3a); tree -0.2 / -0.2 / 9.3 ps with the scheduled pins within 6.8 ps, global route -90.8 / -3,040.7 / +5.2 ps, detailed route 38,452 to 2 markers in 28 passes (57 min); figures of signoff's whole run, SIGNOFF FAIL with 21 checks passed (drc and lvs on stale rows); record "Both levels again: a routing band above the index macros, buffered gated clock branches and hold repair on the global route"
   * - T42
     - llr_top
     - signoff
     - -286.5
     - -3,403
     - -43.8
     - 0
     - 8
     - 8,860.4
     - the top on P58, laid out on P58's tree-stage views and signed off with its final views, with a second row cut under the notch, slew and capacitance margins in the placement repair and the tree on M6's wire values with 20 ps of hold in hand (69dfe6f, 3257077); tree -22.5 / -190.9 / -6.3 ps, global route -66.3 / -1,296.2 / +3.3 ps, detailed route 19,498 to 8 markers in 9 passes (54 min, a first try killed for memory beside the partition's signoff); slew misses 63 / 3 / 1, IR 1.46%; flat -368.0 / -39.8 / -45.6 ps; same record as P58
   * - P59
     - llr_port
     - signoff
     - -47.2
     - -2,831
     - -0.2
     - 0
     - 0
     - 11,131.9
     - P58's RTL and synthesis on a grid without M3 straps, without the corner blockages and with the legalizer's default reach (00da4b6); legalization moved no cell more than 8.5 um (P58: 130 replay FIFO flops up to 72.9 um, past the index macros); tree -1.3 / -2.4 / 9.9 ps, global route -18.1 / -1,124.7 / +4.8 ps with no overflow and 26 hold cells, detailed route 32,538 to 0 markers in 11 passes (33 min); figures of signoff's whole run, SIGNOFF FAIL with 23 checks passed (routing on the stale pending row, record); record "Partition grid without M3 straps: the replay FIFO stays beside the store pins"
   * - T43
     - llr_top
     - signoff
     - -114.7
     - -3,632
     - -60.8
     - 0
     - 1
     - 8,859.2
     - the top on P59 with the top's flow of T42, laid out on P59's tree-stage views and signed off with its final views; tree -43.5 / -399.0 / -4.7 ps, global route -79.5 / -1,979.3 / -8.2 ps (the worst at sw0_tx_tuser into u_port0), detailed route 20,991 to 1 marker in 9 passes (56 min); slew misses 63 / 3 / 3, clock slew 74.6 ps at TT (T42: pass), IR 1.38%; flat -182.7 / -39.9 / -31.0 ps; same record as P59
