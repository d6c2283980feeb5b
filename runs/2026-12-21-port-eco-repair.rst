Partition: extracted timing at every corner and the repair on the routed database
==================================================================================

Runs P16 to P19 of the run table repair the partition's routed database of P15 in the ECO stage, and
P20 moves the hold repair to the global route. They ran on twelve threads (cores 0 to 7 and 12 to 14),
beside the top's runs T20 to T23. None of them ended: P18 and P19 were stopped in their detailed
routes and P20 before its own, so the partition's routed database of record is still P15's. Timing
figures rest on the SRAMs' typical-only views: estimates.

.. figure:: llr_port_final.png
   :width: 400

   The routed partition of run P15, whose database P16 to P19 repaired (drawn from its GDS, as in the
   record "Partition: routed database, GDS and the first whole signoff run"). None of the runs here
   wrote a routed database, so there is no newer picture.

The slow corner had no wire parasitics
--------------------------------------

P15's ECO stage read +83.4 ps of setup and no slew miss where signoff found -84.1 ps and 519 pins
over 200 ps. The two extractions agree: the flow's ``final.spef`` and signoff's ``SS.spef`` give the
core clock port's net the same 18.90 fF. The difference is in the session. ``extract_parasitics``
annotates one corner of the two that the flow defines, and the slow corner kept pin loads only. A
probe on P15's routed database (``report_net -corner slow core_clk``) read::

   after extract_parasitics        Wire capacitance: 0.00
   after read_spef of each corner  Wire capacitance: 18.90-18.90

The kit has one set of extraction rules, so the flow now writes the SPEF and reads it back for each
corner (``level_read_spef`` in ``flow/level.tcl``). On P15's routed database the flow then reads what
signoff reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, one corner annotated (P15)
     - Flow, SPEF read for each corner (P18)
     - Signoff (P15)
   * - setup at SS
     - +83.4 ps
     - -84.1 ps
     - -84.1 ps
   * - hold at FF
     - -21.5 ps
     - -62.5 ps
     - -64.1 ps
   * - slew misses at SS
     - 0
     - 519
     - 519

The earlier record's guess that signoff's slow corner uses a larger RC was wrong: ASAP7 has one set,
and signoff's three SPEFs are the same size.

The repair no longer reroutes after every buffer
------------------------------------------------

After extraction the resizer took the parasitics as routed and routed the changed nets again after
every buffer, which stalled P15's hold repair. The ECO stage now starts the incremental route, sets
placement estimates as the resizer's source and reads the extracted SPEF over them. The resizer then
estimates only the nets that it changes, and the incremental route takes them all at its end. The
repair of P18 took about ten minutes in all.

Extraction also drops the router's patches from its session's database (record "Partition: routed
database, GDS and the first whole signoff run"). A database that the ECO stage routes and writes
after an extraction in its own session would lose the patches of every net that it does not route
again, so the stage now extracts in a second session (``flow/extract.tcl``) and reads its SPEF.

Three attempts on the routed database
-------------------------------------

- P16 repaired hold with the tree's 10 ps margin: 3,382 hold buffers, 2.3% of the cell area, and
  legalization failed on five cells beside the packed replay FIFO (DPL-0036). The ECO stage now
  repairs hold with 5 ps to spare, since the flow's fast corner reads within 2 ps of signoff's, and
  widens the legalizer's search when it fails.
- P17 legalized every cell. Cells moved by 0.3 um on average to make room, 10,714 nets lost their
  wires, and the incremental route sat over 25 minutes in maze routing (stack sample:
  ``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``). It was stopped. The
  stage now legalizes incrementally, which leaves legal cells in place, and its incremental route
  uses the global route's layer adjustment and iteration count.
- P18 ran the stage of c7ce9d8. Its repair::

   eco: before repair, setup -84.1 ps, hold -62.5 ps, 519 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 81 buffers in 134 nets.
   [INFO RSZ-0051] Resized 41 instances: 6 up, 0 up match, 0 down, 35 VT
   [INFO RSZ-0046] Found 1541 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2189 hold buffers.
   eco: 1946 nets to route again

The repair itself did its work on the estimates: setup went from -56.1 ps (after the slew repair) to
+10.1 ps, and hold to its 5 ps margin.

The detailed route starts over
------------------------------

The ECO's detailed route did not take the repair as a small change. Its passes read::

   P18 (flow of c7ce9d8)                      22733 8761
   P19 (same, guides of untouched nets cleared) 23453 8583

against the first route's 36,077 and 11,301 (P15). P19 tried whether the router was routing every
net again because the routed database keeps every net's guides: the nets that kept their wires lost
their guides, and 4,335 nets kept theirs. The counts stayed as they were, so that step was taken out
again. Where the markers lie was not read, since the ECO route writes its report only at its end.
P19's third pass had done a fifth of the partition after about 25 minutes, and at that rate its twelve
passes would not have ended within the session, so it was stopped.

The routed database should therefore be left as little to repair as possible. Run P20 tried the hold
repair on the global route instead (d3df06f), with the same 5 ps margin and the SPEF read over
placement estimates, from P15's tree database. The global route read -105.7 ps of setup before the
repair; the repair added 330 slew buffers and 1,980 hold buffers (hold-buffer area 7.90% against the
8% limit) and ended at +0.9 ps of setup and +5.0 ps of hold on its estimates. On the global route
afterwards::

   grt: wns_ps -141.7, tns_ps -5733.3, hold_ps 3.0

The worst path runs from ``st_rd_data[175]`` through seven hold buffers in a row, four of them new,
into a replay FIFO entry. Each drives 6.9 to 8.0 fF, about 35 um of wire, and the legalizer moved
cells by up to 41.5 um beside the packed FIFO, so the new wires came out far longer than the repair
had estimated. P20 was stopped before its
detailed route, and the hold repair left the global route stage again (75354b9). The ECO route keeps
its 30 passes.

The shift mode
--------------

Signoff's shift-mode misses on P15 came from the reset pins. As 4 ns inputs they fell under the 1 ns
bound that the crossings take from their clock (-3.48 ns at ``core_rst_n``), and through the test-mode
bypass ``pcs_rst_n`` reached core flops with 100.2 ps too little hold. The tester holds the resets
deasserted through the shift, so both levels' shift constraints now hold them at 1 (42cfc3c). A
``signoff run --only slack,sdc,constrained,exceptions`` on P15's final database with these constraints
passes shift setup at every corner; shift hold is left with the functional mode's ``st_rd_data``
paths (-64.1 ps at FF), and sdc, constrained and exceptions pass.

Left open
---------

- No routed database has the repair yet. P15's stands, with its signoff misses, and the flow as
  committed would repeat P15's route and then the ECO's long detailed route.
- Port-register skew and clock slew need the tree: the replay FIFO's entry registers hang on gated
  branches whose second level reaches across the FIFO (53.8 fF on one branch net at SS and a leaf
  buffer 155.7 ps late behind it in P15), so their clock arrives up to 107.7 ps after the mean. The
  same lateness makes most of the hold misses on ``st_rd_data`` and on the chains' SI pins. The tree
  stage saw it as 33 ps (latest entry at 393.9 ps against a mean of 360.9 ps on placement estimates).
  An uncommitted global route of P15's tree with the clock nets on M4 and M5 alone (P21) put the latest
  entry at 466.5 ps against 490.5 ps with M2 to M5, and setup at -133.3 ps against -105.7 ps, so the
  clock nets' layers alone are not the fix. An uncommitted tree built for M3's clock wire resistance
  instead of M5's (P22) did not help either. On the global route of each tree (probe of the arrival at every
  core clock flop):

  .. list-table::
     :header-rows: 1

     * - Tree
       - Flop mean (ps)
       - Latest entry (ps)
       - Flops over mean + 50 ps
       - Setup / hold (ps)
     * - P15's, clock wires as M5
       - 381.2
       - 490.5
       - 303
       - -105.7 / -65.5
     * - P22, clock wires as M3
       - 381.2
       - 521.4
       - 280
       - -38.7 / -91.1

  On placement estimates the two trees had their latest entries at 415.9 and 421.6 ps, so most of the
  lateness appears only once the clock nets are routed.
- Repairing that lateness with hold buffers costs area: P20's 1,980 took the partition's hold-buffer
  area from 6.50% to 7.90% (own check on its global route database), against the 8% limit.
