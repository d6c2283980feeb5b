Partition: routed database, GDS and the first whole signoff run
================================================================

Run P15 of the run table: the partition's detailed route from P13's global route database, the ECO
stage, the final database, the GDS stream and a whole ``signoff run`` of ``llr_port``. The route ran
the flow of f542b7f on twelve threads (cores 0 to 11); the later stages ran the flows named below.
Timing figures rest on the SRAMs' typical-only views: estimates.

Detailed route
--------------

The route now stops after 30 passes, and the markers that remain go to the ECO stage. With the same
inputs and thread count as P14 the router repeated P14's counts for all 27 of its passes, and went
on::

   36077 11301 9571 3086 2125 1741 1438 1256 1165 865 613 410 289 224 196 191 147 240
   74 63 63 37 37 37 36 36 32 28 28 15 15

The detailed route took 3 h 21 min (the stage 12,608 s) with a peak of 23.9 GB. Of the 15 markers left,
ten lie within 0.3 um of the odd index macro's upper right corner (x = 96.06 um, y = 44.16 um), on M2
to M5, as in P14. The rest are one at the even index macro's pin (79.04, 29.47), two near
(77.1, 54.6) and one each near (113.4, 119.3) and (124.7, 103.0).

ECO stage
---------

On extracted parasitics the routed partition had::

   eco: before repair, setup 83.4 ps, hold -21.5 ps, 0 slew and 0 capacitance misses
   eco: 15 route markers

The hold repair found 3,547 endpoints under its 10 ps margin and printed nothing more for 17 minutes.
A stack sample showed every hold buffer routing the dirty nets again::

   grt::FastRouteCore::run()
   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::updateParasitics()
   rsz::RepairHold::makeHoldDelay(...)

This is the same rerouting that stopped the top's repair on global route parasitics (T15, T16). The
run was stopped, and the ECO stage now leaves the partition's routed database as it is, so its hold
misses and markers go to signoff. A repair that runs outside the incremental route is the next step.

First signoff attempt
---------------------

Three faults of the flow showed up on the way to the first whole run, each fixed before the run on
record:

- The GDS stream's own check counted a via in the DEF only after a point, so a via stacked on another
  at the same point was missed, and the stream failed with more vias in the GDS than in the DEF (VIA12
  188,817 against 160,350). With stacked vias counted the two agree on all 813,333 vias, and every bad
  input of ``make gds-bad`` still fails.
- The ECO stage wrote its pass-through database after ``extract_parasitics``, which drops the detailed
  router's patches. A whole run started on that database (stopped after 25 minutes) found no patch
  and 13,680 M2 minimum-area violations in the routing check, against the router's 15 markers. The
  stage now writes the routed database before extraction.
- ``global_connect`` passes over cells marked dont_touch, so the four buffers of the scheduled SRAM
  clock pins had their supply pins on no net (the grid check). The final stage now ties them with the
  mark lifted for the moment.

The same attempt failed the crossing check for want of any ``[[crossing]]`` entry. The configuration
now names the PCS crossings' Gray pointers and handshake states as synchronised, the reset pins, and
the FIFO words as qualified.
